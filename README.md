# Cardoon-TRE

Cardoon-TRE is a four-port, timing-accurate traffic replay engine for ASAP7 at
1.171875 GHz (853 ps). It takes 4 KB blocks of captured records from a storage
DMA on a 512-bit AXI4-Stream input and launches every frame on one of four
128-bit MAC links at its captured time, or at that time rescaled by a per-port
speed factor. The top level `cardoon_tre` (the spine) holds the record parser,
the per-port input FIFOs with their credits, the time base and the register
port. Around it sit four copies of the hardened partition `port_slice`, one per
port, each with 8 streams and 17 `fakeregfile_128x64` macros, 68 in all.

![Top level at 8 streams, final database of run 52](doc/images/cardoon_tre_final52.png)

The top of run 52 after its final ECO pass (317.088 x 336.96 um), M2 to
M6, drawn by `flow/image.py` from the final DEF (`make cardoon_tre-final`):
the four slices by their obstruction (red) around the 60.48 um spine, which
the logic fills evenly from end to end.

**The top is not signed off.** The latest figures are run 52's, at the RTL
frozen at d505340. The slice `port_slice` at 8 streams and 17 macros gives
SIGNOFF PASS with 29 checks of both modes (run 48, with the figures of
runs 42 and 44 to the last digit). The top `cardoon_tre` gives SIGNOFF OPEN
with 28 checks passed; each open check stands on its row in
`signoff/pending`:
- slack: hold misses only at `mac_ready` (-26.5 ps at FF), the listed
  miss of the frozen budgets; setup passes (+2.2 ps at SS);
- lvs: the wells tool row (sign-off counts 4,332 n-wells inside the slices
  as untapped; `make check-wells` finds none untapped).

Clock slew (55.7 ps at TT), port skew (27.5 ps at SS), drc, routing,
IR, power, record and the rest pass. The own checks on run 52 pass except
flat timing (func setup -33.3 ps at SS at `u_slice2`'s scan inputs, hold
-32.1 ps at FF at the `mac_*` groups and -6.1 ps at `u_slice3`'s `in_*`),
which its pending row lists.

Run 52 is not a build from an empty folder. Run 48 built both levels from
an empty build at 152748d; runs 49 to 52 took its top through the ECO
passes again, the structure pass at a495abc, the timing pass at dd83f1e,
the fix pass at 611df9a and the final pass at e7f7c4f, each later commit
leaving the earlier passes' decisions as they were (Top full-size record,
sections Run 49 to Run 52). `make signoff` from an empty build at the last
commit has not been run. Release 1.0 (672f3a1, run 44) is not signed off
either (section Release 1.0).

RTL freeze: the RTL is frozen at commit d505340, which makes the spine take
`SPEED` and the start time at the write that sets `ENABLE`, with a run copy
of each port's values driving the slice's `cfg_speed` and `cfg_start`. The
reason was a failing bench case: a write while an enable waited for the link
was used by that enable, so a start time could be taken half-written (now
the last part of `test=registers`). The slice's RTL is as at 78ec9de, which
set STREAMS back to 8. No later commit changes `rtl/`. A later RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

Sign-off figures are from `signoff run` (SS 0.63 V 100 C for setup, SS, TT
and FF for hold, 5% OCV, 10% on the SRAMs). Flow figures come from the
flow's own reports. Figures that involve the SRAMs rest on their
typical-only view and are estimates.

| target | specification | measured at 8 streams | run and commit |
|---|---|---|---|
| SRAM macros | 68 as placed | 68 (17 a slice) | sign-off's macros check on run 52 (top) and run 48 (slice) |
| slice outline | at most 20,300 um2 | 123.984 x 155.52 um, 19,282 um2 | run 48 |
| slice outline shape | about 1.5 tall by 1 wide | 1.25 tall by 1 wide (155.52 / 123.984): **miss**. The four macro rows fix the height and the area the width; a 1.5 outline at the same area (about 172.8 x 111.6 um) has not been built. The engine outline that follows is 317.088 x 336.96 um (integration notes, section Physical) | slice floorplan, run 48 |
| top die | at most 112,500 um2 | 317.088 x 336.96 um, 106,846 um2 | run 52 |
| slice cells | about 32,800 (corrected from the estimate of 24,000) | 33,081 synthesized, 41,417 in the final database with hold and repair buffers | run 48, as runs 42 and 44 (run 29: 33,098 synthesized, 32,821 placed) |
| top cells | about 31,000 | 31,563 synthesized, 41,137 in the final database | run 52, on run 48's synthesis of d505340 (run 44, before it: 30,779 synthesized) |
| synthesis | same netlist from the same commit | slice cb2e28d6 and top 33b04c6b in three runs each | Synthesis repeatability record, 9d09fe3 |
| slice utilization | 54% at floorplan | 54.9% placed | slice flow, run 29 |
| frame rate on a stored 1,518-byte backlog | at least 127 bits/cycle | 127.83 | bench `test=workload` in sign-off's bench check on run 52 |
| launches on a 64-byte backlog | at most 6 cycles apart | 5 | same bench run |
| streamed 1,518-byte frames, four ports | at least 84.2 bits/cycle | 126 | same bench run |
| release latency, every instance | exactly 6 cycles | 6, asserted on every timed frame, also with `macN_tready` low; both latencies pass on the final netlists of both levels, linked | sign-off's bench check on run 52; `scripts/check_latency.py` on run 52 |
| next winner | at most 6 cycles | asserted on every launch, also with `macN_tready` low | sign-off's bench check on run 52 |
| time base wrap and counts near 2^32 | as specified | pass | `make state-bench` on the RTL of d505340 (beside run 50) |
| coverage, slice | 90% | lines 100%, branches 100% | sign-off on run 48 |
| mutants, slice | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | same run |
| coverage and mutants, top | 90%; 26 of 30, 14 of 20 | lines 99.8%, branches 99.7%; 27 of 30, 20 of 20 | sign-off on run 52 |
| channel between rows | at most 12 um | 8.64 um | `scripts/check_floorplan.py` on run 48's floorplans (0 failures) |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, both modes; every figure as on runs 42 and 44 | `signoff run signoff/port_slice.toml` on run 48 (152748d); recorded on run 42, flow at 4171faf |
| main clock, slice, routed | 853 ps | setup +0.3 ps, hold +9.7 ps over SS, TT and FF, 37,222 endpoints; no slew or capacitance miss | same sign-off run |
| port skew, slice | at most 42.65 ps | 41.7 ps at SS, 0 of 425 port registers over; clock slew 46.3 ps at TT (at most 60) | same sign-off run |
| static IR drop, slice | at most 1% | 0.99% (6.93 mV, VDD, at the clock root buffer) | same sign-off run |
| power, slice | none set | 38.7 mW at TT on the workload test | same sign-off run |
| ECO hold repair, slice | as few as the route allows | 1,031, 83 and 3 buffers and delay cells in three rounds (run 36: 1,432, 88 and 15; run 33: 3,000 buffers alone) | runs 39 and 42 |
| top sign-off | SIGNOFF PASS | not yet: SIGNOFF OPEN with 28 checks passed. Open are slack (hold at `mac_ready`) and lvs (the wells tool row), each on its pending row; drc, clocks and record pass | `signoff run signoff/cardoon_tre.toml` on run 52 (e7f7c4f), after the final ECO pass |
| global route, top | no overflow | 0 gcells over after the tree stage, setup -117.8 ps at SS and hold -26.2 ps at FF on the estimate | run 48 |
| skew at the top's port registers | at most 42.65 ps | 27.5 ps at SS, 22.6 at TT and 26.5 at FF, 0 of 1,047 port registers over (run 48: 180.8 ps at SS; run 44: 29.7 ps) | same sign-off run |
| static IR drop, top | at most 2% | 1.062% on VDD, 0.653% on VSS; with the slice 2.052% and 1.551% (at most 3%) | same sign-off run, read by `scripts/check_targets.py` on runs 48 and 52 |
| SLVT share | at most 32% a level | slice 12.57% (5,207 of 41,417), top 0.00% (0 of 41,137 cells) | `scripts/check_targets.py` on runs 48 and 52 |
| power, top | none set | 169.4 mW at TT, each slice counted at its own 38.71 mW | same sign-off run |
| main clock, top, routed | 853 ps | setup +2.2 ps at SS (`s_axis_tdata[281]` to `u_ingress.u_input.skid_data[281]`), hold -26.5 ps at FF (4 endpoints, `mac_ready`) and -16.2 ps at TT; no slew or capacitance miss. Before the ECO the flow read -117.8 ps and -26.2 ps | same sign-off run, on run 48's slice views |
| detailed route, top | no marker | 0 router markers after the detailed route and after each ECO pass's route; sign-off's routing and drc items pass | runs 48 and 52 |
| clock slew, top | at most 60 ps at TT | 55.7 ps at TT, at u_mgmt's `speed[7]` of port 1, 0 of 13,190 pins over (run 49: 89.25 ps at five port registers; run 44: 69.3 ps) | same sign-off run |
| scan shift | every chain shifts | 20 chains at the top with the slices linked in (45,010 flops, 81 to 4,370 long), 4 in the slice (7,955 flops) | `scripts/scan_shift.py` on run 52 |
| n-well taps | every n-well tapped | 0 of 6,404 untapped on the top's GDS, 0 of 1,136 on the slice's | `scripts/check_wells.py` on run 52's GDS of both levels |
| hold buffers, top | as few as the route allows | 5,783, of which 428 serve the scan shift alone (run 44: 5,988; run 43: 6,199; run 27's 4-stream top: 3,267) | `scripts/hold_buffers.tcl` on run 52 |

At 8 streams the slice has had three recorded sign-off runs (runs 36, 39
and 42, the Read path record), the last of them SIGNOFF PASS, and its
sign-off in runs 44 and 48 passed with the same figures. The top's
sign-off runs at full size are runs 38, 41, 43, 44 and 47 to 52, all in the
Top full-size record. The recorded figures are in `runs/signoff.csv` (the
top's from `signoff run signoff/cardoon_tre.toml --record` on run 49,
against which the record check of runs 50 to 52 passes), and
`runs/runs.rst` has every run.

The release run (`make signoff THREADS=12` on a clean checkout of 672f3a1,
run 44) gave the slice SIGNOFF PASS with run 42's figures to the last digit,
though run 42 was built in stages on 8, 4, 6 and 8 threads, so the slice's
flow result does not depend on the thread count (Top full-size record,
section Run 44: the release run); run 48 gave them again from an empty
build on 8 threads.

## Closed in this round

- Full size restored: STREAMS is 8, the specification's cell counts are
  corrected to synthesis, and the bench, coverage and mutants pass at 8
  streams.
- Synthesis gives the same netlist from the same commit at both levels
  (the splitnets wire order was the cause).
- The top grid puts M7 every 1.08 um over the slices and M8 and M9 every
  10.8 um, and reaches the MAC-edge row strips; the estimate fell from 39.3
  to 8.5 mV at a slice.
- The top's tree stage splits slow clock nets before routing and keeps the
  port registers near the mean; the top's scan chains follow the tree, which
  cut the hold buffers on run 27's tree from 4,039 to 3,267.
- The bench settles where requests meet on one resource, checks both
  latencies under MAC back-pressure, and the state bench covers the time
  base's wrap and the counts near 2^32.
- `make handoff` writes GDS, LEF, Liberty at three corners, netlist, SPEF
  and an SDC per mode and corner for both levels; the integration notes and
  the budget table are written at full size.
- CI runs its ten parts side by side in 12 to 17 minutes (clean clones at
  6fd67ce and 957e232, at 57d82a1 in 817 s, and at e070672 in 741 s).
- The global router's repair rounds are no longer timing-driven: the
  slice's global-route stage took 713 s instead of 58 minutes on run 29's
  tree-stage database and ended on the same slack (Read path record).
- The ECOs can route the whole design again (`eco_full_route`): the top's
  structure pass routed to no marker in 71 minutes, where its incremental
  route had stopped on a pin without access point (run 32).
- The slice's and the top's abstract writers share `flow/abstract.tcl`,
  and both levels' scan scripts share the clock ancestry walk.
- The slice's ECO may use the kit's delay cells for hold and runs in three
  rounds, each on its input's own extraction (run 36).
- The slice at full size gives SIGNOFF PASS (run 42). The tree stage moves
  misplaced clock buffers to their loads and places every clock buffer
  before the logic, which took the MAC output registers' port skew from
  134 to within the limit (run 39), and the last ECO round moves a port
  register far from the clock's mean to a nearer leaf (run 42).
- The top's channel region is 16 um tall instead of 48, so the spine's
  logic no longer piles up at its north edge, and the tree stage moves a
  clock gate whose port registers are late as a group; run 41 global-routes
  with no overflow (Top full-size record). The top's ECO structure pass
  balances port registers and gates on the routed tree.
- Each mutant that survives sign-off has been read: two are equivalent
  (one proved), and the state bench catches the other three, which the
  sign-off bench cannot (Verification document, section Coverage and
  mutants).
- The top's route is clean at sign-off: run 41 passes routing,
  electrical and lvs shorts, which run 38 failed on 1,191 router markers,
  and its pending rows are removed. `scripts/check_targets.py` passes on
  runs 42 and 41 (SLVT shares and the IR split of both levels).
- Run 43 built the top with the grid and port-skew mends: the grid stage
  removes M7-to-M8 vias off their straps, and sign-off's drc has no marker;
  the port register balance counts its reach from the net's driver and the
  ECO balances gates and registers again after its splits, and port skew
  is 28.6 ps at SS (run 41: 154.8 ps). `scripts/check_targets.py` passes
  on runs 42 and 43.
- The release run (run 44) built both levels from a clean checkout in one
  `make signoff` on a new machine: the slice in 73 minutes to its views
  with SIGNOFF PASS, the top's detailed route in 28 minutes and its three
  ECO passes in 27, 31 and 26 minutes on 12 threads. The top gives SIGNOFF
  OPEN with 26 checks passed, one more than run 43; setup is -3.2 ps at SS
  (run 43: -9.9 ps).
- `make signoff` runs every step when one fails, the own checks and the
  hand-off views included, and lists the failed steps.
- The top's ECO keeps a port register that it moves to another leaf within
  15 um of that leaf's loads, mends a slow leaf by its driver before any
  split, takes the far sinks of a net still slow in the fix pass onto a
  sibling of its driver, and repairs once more in a final pass on the fix
  pass's own extraction: setup, clock slew and port skew pass at the top
  (run 52; run 48: setup -83.4 ps and port skew 180.8 ps behind a leaf that
  moves had made slow).
- `runs/signoff.csv` holds the top's figures at the RTL of d505340 (run 49).

## Open

- The top is not signed off: run 52 gives SIGNOFF OPEN. Hold misses at
  `mac_ready` (-26.5 ps at FF), where no top delay meets both setup
  at SS and hold at FF under the frozen budgets, and the timer removes no
  common-path pessimism that a shared clock trunk could win (Top
  full-size record, section Hold at mac_ready). The wells item of lvs is a
  tool row (4,332 on runs 41 to 52); `make check-wells` stands in.
- Run 52 is a chain of ECO passes on run 48's build, each pass run at the
  commit that the README names above, not one build from an empty folder
  at the last commit; that the later commits leave the earlier passes'
  decisions as they were is read from the code and the logs, not shown by
  a rebuild.
- Setup at the top passes by 2.2 ps at SS (`s_axis_tdata[281]` to
  `u_ingress.u_input.skid_data[281]`), a thin margin.
- Flat timing fails: func setup -33.3 ps at SS at `u_slice2`'s scan
  inputs, hold -32.1 ps at FF at the `mac_*` groups and -6.1 ps at
  `u_slice3`'s `in_*` (Port slice budget, section Final flat slack). The
  slice's views carry scalar setup and hold values taken at a sharp edge,
  so the top's sign-off does not see these.
- The fix pass's repair reads the clock nets that its own split changed
  without wire; on run 51 that left a scan hop at -7.1 ps of hold at FF,
  which the final pass repaired (run 52). The port register balance also
  reads, after its first round, the nets that its moves touched without
  wire.
- The slice's port skew and IR drop pass with thin margins (0.95 ps and
  0.01% of the supply, run 42), so a later change to its tree needs a new
  sign-off run.
- The slice outline is 1.25 tall by 1 wide against about 1.5 by 1 (targets
  table).
- Three of the mutants that survive sign-off are caught only by the state
  bench, since the sign-off bench may not reach inside the design; two are
  equivalent.
- Release 1.0 is marked at 672f3a1 (section Release 1.0) and is not
  signed off.

## Release 1.0

Release 1.0 is commit 672f3a1. Its release run, run 44, is `make signoff
THREADS=12` on a clean checkout of that commit into an empty build folder,
started on 2026-12-28 and ended after 279 minutes with `make signoff:
failed: flat-timing`. Every figure in the tables above that names the
release run or run 44 comes from it.

**Release 1.0 is not signed off.** Sign-off gives SIGNOFF PASS for
`port_slice` (28 checks) and SIGNOFF OPEN for `cardoon_tre` (26 checks
passed; lvs, slack and clocks open), so `signoff run --release` was not
run. Its own checks give LATENCY PASS, SCAN PASS, TARGETS PASS, WELLS PASS
at both levels, STATE PASS, FOUR-STATE PASS and the floorplan check's 0
failures; flat timing fails. `make handoff` wrote all 26 views (13 a
level). What was open at the release run:

| item | state at the release run |
|---|---|
| `cardoon_tre:slack` | setup -3.2 ps at SS (3 endpoints), hold -30.9 ps at FF (16); four of the five worst hold misses behind a clock net that the ECO's fix pass split; `mac_ready` a listed miss of the frozen budgets |
| `cardoon_tre:clocks` | clock slew 69.3 ps at TT (at most 60) at five registers that the ECO passes moved between two leaves; port skew passes |
| `cardoon_tre:lvs:wells` | tool row: sign-off counts 4,332 n-wells inside the slices as untapped; `make check-wells` finds 0 of 6,404 |
| `flat-timing` | func setup -48.4 ps at `u_slice2`'s scan inputs, hold -36.4 ps at FF at `mac_*` |

Later commits change the RTL (d505340, a run copy of each port's SPEED and
start time) and the top's ECO; runs 48 to 52 are on them and are not
release 1.0.

## Use

```
make test        # what CI runs (12 to 17 minutes, up to 8 threads; 740 s on a clean clone at 0be14d4)
make signoff     # every level from a clean checkout to GDS, sign-off, the own checks and the hand-off views (hours); a failed step does not stop the rest, and make lists the failed steps and fails
make port_slice-final    # the slice to GDS and its views under build/port_slice/views
make handoff     # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff
make flat-timing check-latency scan-shift check-floorplan check-targets check-wells state-bench hold-buffers    # own checks
```

Every `make` first gives each tracked file the date of its last content
change, from a record in the build folder (`scripts/restamp.py`), so a
checkout laid anew over an earlier build folder redoes only the stages whose
inputs changed.

`make test` runs the sign-off command's lock, design, bench, coverage and
mutant checks at both levels, the state bench, the slice flow through global
placement with its own checks, `signoff run --early` on the placed slice and
the top's synthesized netlist, the top floorplan and
`scripts/check_floorplan.py`, side by side. `.ci/run` installs what it needs
and calls it.

The project needs these tools on the path: `signoff` (the sign-off command of
this machine), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout, and OpenROAD-flow-scripts' ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` the SRAM model |
| `tb/`, `tests/` | self-checking testbench, its generated programs, own simulations |
| `model/` | Python reference model and the program generator |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree and routing |
| `scripts/` | own checks: floorplan, fixed latencies, scan shift, flat timing, SLVT share and IR drop over both levels, n-well taps |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, review, budgets, floorplan, verification, integration notes |
| `runs/` | run table and records |
