Top ECO and first top sign-off checks
=====================================

Run 26 (Top detailed route, section Fourth run) left the top routed with
no router marker but without its ECO. This record is of the sign-off checks
that were run on that unrepaired database, of what they found, and of the
ECO runs that followed.

Slice clock balance
-------------------

Flat timing on run 26 put each slice's registers 29.7 to 42.9 ps before
the top's mean clock arrival at SS, and the ECO session read 37.4 to 46.1
ps on the same parasitics. The tree stage had balanced the slice feeds on
an insertion delay of 322.1 ps, the midpoint of the slice model's earliest
and latest register (``min_clock_tree_path`` 217.1 ps and
``max_clock_tree_path`` 427.1 ps). The port budgets of both levels count
from the mean arrival at the registers instead, and that is 278.6 ps in the
slice's own slow view session: 43.5 ps less, which is nearly all of the
offset.

The slice's view step now writes that mean beside each Liberty model
(``port_slice_ss.clock``), the tree stage balances on it, and the ECO
stage measures the offsets on the routed parasitics and puts delay buffers
at the clock pin of any slice that is early by more than 10 ps. On run 26
that took two delay buffers a slice, after which the ECO session read +1.4
to +11.9 ps.

Sign-off checks on the unrepaired route
---------------------------------------

The logic, layout and timing groups of ``signoff run`` were run on the
unrepaired run-26 database (drc and lvs left out, 2 threads, 52 minutes).
Passed: size, structure, equiv, rtl, crossings, placement, macros, grid,
routing, power (108.6 mW), parasitics, corners, constrained, exceptions and
sdc. Failed::

   slack       hold -13.5 ps at FF, -7.0 ps at TT (87 and 8 endpoints)
   electrical  7 pins over the slew limit at SS (worst 362 ps)
               12 inputs with no buffer: mac0..3_tready, scan_in[0..7]
   clocks      clock slew 187.9 ps at TT against 60 ps; 78 register pins over
   ir          VDD 3.38%, VSS 2.96% against the top's 2%

The hold and slew misses are what the ECO was written for. The other three
were new.

Port buffers. The twelve inputs reach nothing but slice pins, and port
buffering had passed over nets whose only loads are macro pins. The ECO now
puts a buffer beside each such port.

Clock slew. The worst clock nets were leaf nets of the FIFO banks' gated
clocks in port 3, whose registers spread over 80 um of the spine's height:
the tree stage had placed their leaf buffers 65 to 170 um from the
registers (``clknet_4_12__leaf_..g_entry[2].g_lane[0].bank_clk``: a
BUFx24 at y = 64 um with an output slew of 10.8 ps, and 187.9 ps at a
register at y = 210 um, with 35 fF of wire). Register leaves of up to 93 um
and two slice feeds of 93 and 112 um between buffers (the feed step is 130
um) were also over at TT. The ECO now reads every clock net's slew at SS
and splits each one over 60 ps whose loads lie more than 10 um from the
driver: groups of 25 um, a BUFx12 at each group's centre, and a repeater on
every stretch longer than 30 um. On run 26 that was 24 nets, 37 group
buffers and 51 repeaters.

IR drop. 18 of the 23.7 mV at ``u_slice1`` fall in the slice's own M6
supply pins. Sign-off draws each slice's whole current (23.7 mW) at one
point of each of its 53 M6 pins, at x = 184.032 um on the right-hand
slices, and those pins are 32 nm wide between the reserved tracks. The
nearest M7 straps of the top are 3.7 and 7.1 um away (10.8 um pitch), which
is about 29 ohm for each pin, and 0.64 mA flows through each. The top's own
cells see at most 16 mV (2.3%, a clock buffer at the die's south edge) on
VDD and 11.3 mV (1.6%) on VSS. Denser M7 straps over the slices would
shorten that stretch, and needs a new power grid and a new route; it is
open.

Router stops in the ECO
-----------------------

The first two ECOs of run 26 stopped in the router on DRT-1231 at the SI
pin of a scan register beside a new hold buffer
(``g_port[3].u_fifo.bank[1655]``, then
``g_port[2].u_fifo.g_select[3].select[8]``). The retry that routes the
pin's net again and starts the router once more was then run for the first
time (the ECO with the slice balance alone): it stopped on ``select[8]``,
ran through its first iterations again and stopped on ``bank[1655]``, and
was ended. The ECO's legal placement had run without the one-site padding
that every earlier stage used, so new buffers could abut the registers. The
ECO now sets the same padding, and the next ECO had no such stop.

Run 27
------

The ECO with all of the above on run 26's routed database (14 threads)::

   clock nets split              24 (37 group buffers, 51 repeaters)
   slice delay buffers           15 (+5.4 to +12.8 ps after, pin loads only)
   port buffers                  12
   slew: repair_design           33 buffers, 3 cells resized
   slew: split nets              7 (7 buffers)
   hold buffers                  307 (284 endpoints)
   nets routed again             7,683 (839 on new or changed cells)
   router markers                15,726, 655, 336, 48, then 44 to the end
   router time                   62 minutes, 11.5 hours of CPU

All 44 markers are on one net, a short against ``u_slice3``'s obstruction
and supply pins from M2 to M6. A weak inverter in the spine drove
``u_slice3/tb_ns[42]`` 97 um away, and its slew split put the one buffer
at the group's centre, which was the slice pin, just inside the slice.
Legal placement then put the buffer on the slice's east side, so the net
crossed the slice below M7, where the top has no tracks. The split now
moves every buffer place out of the slices and their halos, and puts
repeaters on data nets' long stretches as it does on clock nets, since the
inverter would still have driven the 97 um. That is run 28.

Sign-off run on run 27
----------------------

``signoff run signoff/cardoon_tre.toml -j 8 --record`` on run 27 took
about an hour, 56 minutes of it in drc, which ran on 157 of the die's 782
windows::

   SIGNOFF FAIL cardoon_tre (not signed off): 21 passed; failed: routing,
   power, ir, drc, lvs, parasitics, slack, clocks

What the ECO was for now passes: clock slew 58.8 ps at TT (limit 60),
slew and capacitance with no pin over (worst 301 ps against 320), and a
buffer on every port. The failures::

   slack       setup -31.8 ps at SS, hold -38.9 ps at FF (173 endpoints)
   parasitics  16 nets partial: both nets of the eight scan_in port buffers
   power, ir   stopped: "instance scan_in\[0\]_input10457:A not found"
   routing     44 markers on net10502 (the split buffer across u_slice3)
   lvs         shorts on the same net; wells: 3,248 n-wells "reach no tap"
   drc         M6.S.2, 8 markers at x = 3.24 um
   clocks      port skew 61.6 ps at SS at s_axis_tready's register

Timing. The ECO read its own result as met, but it had split the clock nets
in the same session and read every new net with no extracted wire. Flat
timing on the final extraction put the slices 10.1 to 48.5 ps after the
top's mean (the ECO had read +5.4 to +12.8 ps), and the top's register mean
rose from 565 to 640 ps. The ECO now runs in two passes: the structure pass
(clock splits, port buffers, slew) is routed and extracted before the
timing pass balances the slices and repairs setup and hold.

Port buffer names. The eight scan_in buffers were named after their bus
port with bare brackets (``scan_in[0]_input``), which the netlist writes
as an escaped name and the SPEF with escaped brackets, so sign-off's timer
joined neither net to its parasitics, and its power step stopped on the
name. The mac_tready buffers, without brackets, were fine. Port buffers are
now named with underscores.

M6 strap ends. The grid stage placed the four cuts of an M6-to-M7 crossing
whenever the M7 strap's middle lay 0.1 um inside the M6 strap's end, but
the outer cuts sit 0.192 um off the middle with 0.027 um pads, so a pad
could stand 5 nm past the strap's end. The grid stage now wants the whole
pad on the strap, and the ECO draws the routed grid's strap ends on over
such pads (118 of them on run 27's database).

Wells. The slice's own run passed the wells item on the same slice GDS, and
``make check-wells`` finds every n-well of run 27's GDS tapped, the
slices' included (Verification plan, section Well taps). The item is a
tool row.

Run 28
------

The structure pass alone (clock splits, port buffers, slew), with buffers
kept out of the slices, on run 26's routed database (6 threads, beside the
sign-off run of run 27). It split the same 24 clock nets (37 group buffers,
51 repeaters), buffered the 12 ports, split 7 slow nets and rerouted 3,107
nets, 220 of them on new or changed cells. The router went from 9,417
markers to 420, 309, 129, 83 and 81, and ended on 75 after 12 iterations
in about 110 minutes.

All 75 are on two nets, shorts against ``u_slice2``'s obstruction and
supply pins, the same fault as in run 27 on the other side of the die. The
split buffers of ``tb_ns[134]`` and ``tb_ns[138]``, whose one load each is
a pin on the slice's spine side (x = 83.7 um), were set down at the halo's
edge as meant, and legal placement then moved them to the margin rows at
x = 2.6 um, on the slice's far side and 82 um away. The ECO now stops
before routing on any new cell that legal placement moves more than 20 um.
Run again to the route on run 26, it stopped there on 22 cells, most of
them repeaters of the same two nets set along the slice's edge, where the
spine's rows are full (21 to 57 um)::

   ECO: 22 new cells moved over 20 um in legal placement:
   net10477_hop_110521 21.4 um, tb_ns\[186\]_hop_310519 26.8 um,
   tb_ns\[138\]_hop_610515 32.0 um, tb_ns\[138\]_hop_510514 44.8 um, ...

A slow net whose loads are all slice pins now gets one buffer beside its
driver instead, and the limit is 30 um, which no move within the spine
reaches while a move across a slice must. Run again to the route on run 26,
the stage then passed its placement, with 3,035 nets to route again, 205 on
new or changed cells. That route, the extraction and the timing pass are
the next run.

The stage then stopped with an error after writing its database: its
script had been edited while it ran, and OpenROAD reads a script as it
goes, so it read a broken command past its old end. Runs are now started
from scripts that are not edited until they end. The timing pass was not
run.
