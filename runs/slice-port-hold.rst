Slice port hold and extraction
==============================

The slice's fourth sign-off run (First routed slice and its sign-off run)
left two pending rows: hold misses of up to 5.0 ps from the tb_ns, cfg and
scan inputs, where the flow's own report had read tens of ps to spare, and
39 load pins over the 320 ps slew limit at SS, which the flow's ECO had not
seen. Both came from the flow's timing set-up, not from the layout.

Port hold: when the SDC is read
-------------------------------

The port budgets count from the register nearest the mean clock arrival at
every corner, which the SDC picks when it is read. Every stage of the flow
read the SDC right after the database, before any parasitics, so on the
routed slice the register that it picked was right at SS and far off at FF.
Timing the same routed database (``6_final.odb`` of run 4, the flow's own
SPEF) three ways, for the hold path from ``tb_ns[7]`` at FF::

   session                       reference register             its FF arrival   slack
   SS and FF, SDC before SPEF    u_read_path.entry[461]         233.3 ps         +65.4 ps
   FF alone,  SDC before SPEF    u_rescale.s1_first_stream      160.0 ps          -7.8 ps
   SS and FF, SDC after SPEF     g_stream[0].u_fifo.read_data   164.8 ps          -3.1 ps

Sign-off, one corner a session with its parasitics first, read -4.4 ps on
that path with a reference at 163.5 ps. The ECO's hold repair had run in
the first kind of session, so it left those inputs alone.

``flow/load.tcl`` and the top's ``flow/cardoon_tre/open.tcl`` now read the
SDC only when a stage has its parasitics: stages that read a SPEF or
estimate parasitics set ``parasitics_first``, read or estimate them, and
then call ``read_constraints``.

Slew: the flow's extraction had no via resistance
-------------------------------------------------

The kit's technology LEF gives its cut layers no resistance, and the flow
extracted with the database's values, so every via counted as a short.
Sign-off puts the kit's per-cut values on the cut layers before it
extracts. ``flow/cut_resistance.tcl`` now does the same for every
extraction of the flow, from the kit's ``set_layer_rc -via`` lines. On the
routed database of run 4, before its ECO, the flow's report then read::

   SS setup 23.7 tns 0.0 hold -3.9
   g_stream[2].u_fifo.chunk_data[120]$_DFF_P_/D  320.00  993.74 -673.74 (VIOLATED)

with 123 slew or capacitance violations, where it had read none over the
limit before.

ECO, first try
--------------

The ECO on those parasitics (SS, TT and FF in one session, constraints
after the SPEF; 1,548 s on 5 threads) found 36 slew violations and put in
18 buffers, then 353 hold buffers, and rerouted 768 nets with no marker.
Its own report after extraction::

   SS setup 24.5 tns 0.0 hold 6.5
   TT setup 121.0 tns 0.0 hold 10.6
   FF setup 146.3 tns 0.0 hold 7.9

Hold was met with margin at every corner, but 50 load pins were still over
the slew limit, the worst at 891 ps. Its net is driven by a BUFx4 at (60.1,
44.6) um and runs 95 um up the macro channel to four chunk registers at
y = 40.8, 60.8, 102.1 and 135.0 um, 64.8 fF in all; the wire adds 296 ps.
repair_design had only resized its driver: its estimate for such a net,
once buffered, counts the wire as a straight run with the placement's RC,
and it saw nothing left to do.

The ECO now splits each net that had a load over the limit on the routed
parasitics, after repair_design: its loads, in order of distance from the
driver, go into groups no wider than 30 um, and a BUFx4 at each far group's
centre drives that group and the next group's buffer. On run 4's routed
database it took 52 nets and 39 buffers.
