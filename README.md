# Cardoon-TRE

Cardoon-TRE is a four-port, timing-accurate traffic replay engine for ASAP7 at
1.171875 GHz (853 ps). It takes 4 KB blocks of captured records from a storage
DMA on a 512-bit AXI4-Stream input and launches every frame on one of four
128-bit MAC links at its captured time, or at that time rescaled by a per-port
speed factor. The top level `cardoon_tre` (the spine) holds the record parser,
the per-port input FIFOs with their credits, the time base and the register
port. Around it sit four copies of the hardened partition `port_slice`, one per
port, each with 8 streams and 17 `fakeregfile_128x64` macros, 68 in all.

![Top level at 8 streams, final database of run 44, the release run](doc/images/cardoon_tre_final44.png)

The top of run 44, the release run, after its ECO fix pass (317.088 x
336.96 um), M2 to M6, drawn by `flow/image.py` from the final DEF (`make
cardoon_tre-final`): the four slices by their obstruction (red) around the
60.48 um spine, which the logic fills evenly from end to end.

**Release 1.0 is not signed off.** Its release run, run 44, is `make
signoff THREADS=12` on a clean checkout of 672f3a1. The slice `port_slice`
at 8 streams and 17 macros gives SIGNOFF PASS with every check of both
modes, with the figures of run 42 to the last digit. The top `cardoon_tre`
gives SIGNOFF OPEN with 26 checks passed, each open check on its row in
`signoff/pending`: slack (setup -3.2 ps at SS on 3 endpoints, hold -30.9
ps at FF on 16), where four of the five worst hold misses sit behind a
clock net that the ECO's last pass split and `mac_ready` stays a miss of
the frozen budgets; clocks, where five registers' clock slew is 69.3 ps at
TT (at most 60) after the ECO passes moved them back and forth between two
leaves; and the wells tool row of lvs. drc, routing, electrical, port skew,
IR and the rest pass.

**Latest figures: run 48**, both levels from an empty build at the frozen
RTL (d505340), flow at 152748d, in make targets run side by side (Top
full-size record, section Run 48). The slice gives SIGNOFF PASS with 29
checks and the figures of runs 42 and 44. The top gives SIGNOFF FAIL with
26 checks passed:
- setup misses by 83.4 ps at SS on 32 endpoints, behind a leaf clock net
  that the ECO's timing pass split, whose far group delays the launching
  register `u_ingress.beat_valid` by about 200 ps;
- hold misses only at `mac_ready` (-24.9 ps at FF), the listed miss of the
  frozen budgets;
- port skew is 180.8 ps at SS at six port registers on the same split;
  clock slew passes;
- record fails, since `runs/signoff.csv` holds run 44's figures from before
  the RTL change;
- lvs keeps its wells tool row.

The own checks pass on run 48 except flat timing (setup -83.4 ps, hold
-31.8 ps at FF). `scripts/check_targets.py` and `make handoff` were not run
on it. The tables below keep run 44's figures, from the RTL before d505340,
where they name run 44.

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
| SRAM macros | 68 as placed | 68 (17 a slice) | sign-off's macros check in the release run (run 44) |
| slice outline | at most 20,300 um2 | 123.984 x 155.52 um, 19,282 um2 | release run (run 44) |
| slice outline shape | about 1.5 tall by 1 wide | 1.25 tall by 1 wide (155.52 / 123.984): **miss**. The four macro rows fix the height and the area the width; a 1.5 outline at the same area (about 172.8 x 111.6 um) has not been built. The engine outline that follows is 317.088 x 336.96 um (integration notes, section Physical) | slice floorplan, release run (run 44) |
| top die | at most 112,500 um2 | 317.088 x 336.96 um, 106,846 um2 | release run (run 44) |
| slice cells | about 32,800 (corrected from the estimate of 24,000) | 33,081 synthesized, 41,417 in the final database with hold and repair buffers | release run (run 44; run 29: 33,098 synthesized, 32,821 placed) |
| top cells | about 31,000 | 30,779 synthesized, 40,222 in the final database | release run (run 44; run 30: 30,783 synthesized) |
| synthesis | same netlist from the same commit | slice cb2e28d6 and top 33b04c6b in three runs each | Synthesis repeatability record, 9d09fe3 |
| slice utilization | 54% at floorplan | 54.9% placed | slice flow, run 29 |
| frame rate on a stored 1,518-byte backlog | at least 127 bits/cycle | 127.83 | bench `test=workload` in sign-off's bench check, release run (run 44) |
| launches on a 64-byte backlog | at most 6 cycles apart | 5 | same bench run |
| streamed 1,518-byte frames, four ports | at least 84.2 bits/cycle | 126 | same bench run |
| release latency, every instance | exactly 6 cycles | 6, asserted on every timed frame, also with `macN_tready` low; both latencies pass on the final netlists of both levels, linked | bench, 12 runs pass at 0a0fefb; `scripts/check_latency.py` in the release run (run 44) |
| next winner | at most 6 cycles | asserted on every launch, also with `macN_tready` low | bench, 12 runs pass at 0a0fefb |
| time base wrap and counts near 2^32 | as specified | pass | `make state-bench` in the release run (run 44) |
| coverage, slice | 90% | lines 100%, branches 100% | sign-off in the release run (run 44) |
| mutants, slice | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | same run |
| coverage and mutants, top | 90%; 26 of 30, 14 of 20 | lines 99.8%, branches 99.6%; 27 of 30, 20 of 20 | sign-off at the top in the release run |
| channel between rows | at most 12 um | 8.64 um | `scripts/check_floorplan.py` (0 failures in the release run; figure from CI at 6fd67ce) |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, both modes; every figure as on run 42 | `signoff run signoff/port_slice.toml` in the release run (run 44, 672f3a1); recorded on run 42, flow at 4171faf |
| main clock, slice, routed | 853 ps | setup +0.3 ps, hold +9.7 ps over SS, TT and FF, 37,222 endpoints; no slew or capacitance miss | same sign-off run |
| port skew, slice | at most 42.65 ps | 41.7 ps at SS, 0 of 425 port registers over; clock slew 46.3 ps at TT (at most 60) | same sign-off run |
| static IR drop, slice | at most 1% | 0.99% (6.93 mV, VDD, at the clock root buffer) | same sign-off run |
| power, slice | none set | 38.7 mW at TT on the workload test | same sign-off run |
| ECO hold repair, slice | as few as the route allows | 1,031, 83 and 3 buffers and delay cells in three rounds (run 36: 1,432, 88 and 15; run 33: 3,000 buffers alone) | runs 39 and 42 |
| top sign-off | SIGNOFF PASS | not yet: SIGNOFF OPEN with 26 checks passed (run 43: FAIL, 25). Open are slack (setup -3.2 ps at SS, hold -30.9 ps at FF) and clocks (clock slew 69.3 ps at TT at five registers), each on its pending row, and lvs keeps its wells tool row; drc passes | `signoff run signoff/cardoon_tre.toml` in the release run (run 44, 672f3a1), after the ECO fix pass |
| global route, top | no overflow | 0 gcells over after the tree stage (run 30: 176), setup -39.7 ps at SS and hold -19.0 ps at FF on the estimate | run 44 (run 43: -40.9 and -19.1 ps) |
| skew at the top's port registers | at most 42.65 ps | 29.7 ps at SS, 26.9 at TT and 25.2 at FF, 0 of 1,047 port registers over (run 43: 28.6 ps at SS; run 41: 154.8 ps, 519 over) | same sign-off run |
| static IR drop, top | at most 2% | 1.083% on VDD, 0.697% on VSS; with the slice 2.073% and 1.595% (at most 3%) | same sign-off run, read by `scripts/check_targets.py` in the release run |
| SLVT share | at most 32% a level | slice 12.57% (5,207 of 41,417), top 0.00% (0 of 40,222 cells) | `scripts/check_targets.py` in the release run (run 44) |
| power, top | none set | 169.4 mW at TT, each slice counted at its own 38.71 mW | same sign-off run |
| main clock, top, routed | 853 ps | setup -3.2 ps at SS (3 endpoints, worst at `mac_ready`), hold -30.9 ps at FF (16 endpoints), -22.5 ps at TT (6) and -9.8 ps at SS (2); no slew or capacitance miss. Before the ECO the flow read -84.0 ps and -28.7 ps | same sign-off run, on the release run's slice views |
| detailed route, top | no marker | 0 router markers after 7 iterations, and after each ECO pass's route of the whole top (8, 8 and 7 iterations); sign-off's routing and drc items pass | run 44 |
| clock slew, top | at most 60 ps at TT | 69.3 ps at `u_main_sync` and the four `s_axis_credit` registers, 5 of 12,902 pins over, left by the fix pass on the near part of a net that the timing pass had split (run 43: 67.7 ps; run 41: 46.3 ps, pass) | same sign-off run |
| scan shift | every chain shifts | 20 chains at the top with the slices linked in (44,722 flops, 81 to 4,274 long), 4 in the slice (7,955 flops) | `scripts/scan_shift.py` in the release run (run 44) |
| n-well taps | every n-well tapped | 0 of 6,404 untapped on the top's GDS, 0 of 1,136 on the slice's | `scripts/check_wells.py` in the release run (run 44) |
| hold buffers, top | as few as the route allows | 5,988, of which 336 serve the scan shift alone (run 43: 6,199; run 41: 6,129; run 27's 4-stream top: 3,267) | `scripts/hold_buffers.tcl` on run 44, the release run |

At 8 streams the slice has had three recorded sign-off runs (runs 36, 39
and 42, the Read path record), the last of them SIGNOFF PASS, and its
sign-off in the release run (run 44) passed with the same figures; the top
has had four, run 38 (not recorded), runs 41 and 43 (recorded) and run 44,
the release run, all in the Top full-size record. The top's last
complete sign-off is of the 4-stream trial (run 27, SIGNOFF FAIL with 21
checks passed: setup -31.8 ps at SS, hold -38.9 ps at FF, port skew 61.6
ps, 44 router markers on one net, 8 DRC markers). The recorded figures are
in `runs/signoff.csv` (the top's from `signoff run
signoff/cardoon_tre.toml --record` on the release run's build after the
release run, which gave the same figures), and `runs/runs.rst` has every
run.

The release run (`make signoff THREADS=12` on a clean checkout of 672f3a1,
run 44) gave the slice SIGNOFF PASS with run 42's figures to the last digit,
though run 42 was built in stages on 8, 4, 6 and 8 threads, so the slice's
flow result does not depend on the thread count (Top full-size record,
section Run 44: the release run).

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

## Open

- The top is not signed off. The release run's sign-off (run 44) leaves
  slack and clocks open (`signoff/pending`, Top full-size record, section
  Run 44: the release run). Setup misses by 3.2 ps at SS on three
  endpoints, the worst at `mac_ready`, where no top delay meets both
  setup at SS and hold at FF under the frozen budgets, and the timer
  removes no common-path pessimism that a shared clock trunk could win.
  Hold misses by 30.9 ps at FF on 16 endpoints; four of the five worst
  capture behind `net5032`, which the ECO's fix pass split with group
  buffers and repeaters before its repair. Five registers' clock slew is
  69.3 ps at TT: the three ECO passes moved them back and forth between
  two leaves, each pass splitting the net that the one before had moved
  them onto.
- The ECO's fix pass (d7c6c17, 672f3a1) changed 152 cells on run 44, over
  its limit of 100, so it routed the whole top again instead of only its
  nets; its incremental route has not yet run on a top. It now splits no
  clock net and moves no register (d26b808), which also leaves fewer
  changed cells; the balance after the splits of the earlier passes still
  passes over the nets split in the same pass only, and reads a target
  without the wire that the move adds. No routed top has been built since.
- Flat timing on the release run misses setup by 48.4 ps at SS at
  `u_slice2`'s scan inputs and hold by up to 36.4 ps at FF at `mac_*`,
  with smaller hold misses at `u_slice0`'s `sts_*` and `u_slice1`'s
  `in_*`, `tb_ns*`, `cfg_*` and `scan_*` (Port slice budget, section Final
  flat slack; run 43: setup -11.9 ps).
- The slice's port skew and IR drop pass with thin margins (0.95 ps and
  0.01% of the supply, run 42), so a later change to its tree needs a new
  sign-off run.
- Sign-off's wells item at the top is a tool row (4,332 on runs 41, 43
  and 44); `make check-wells` stands in.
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
level). What is open stands in `signoff/pending`:

| item | state at the release run |
|---|---|
| `cardoon_tre:slack` | setup -3.2 ps at SS (3 endpoints), hold -30.9 ps at FF (16); four of the five worst hold misses behind a clock net that the ECO's fix pass split; `mac_ready` a listed miss of the frozen budgets |
| `cardoon_tre:clocks` | clock slew 69.3 ps at TT (at most 60) at five registers that the ECO passes moved between two leaves; port skew passes |
| `cardoon_tre:lvs:wells` | tool row: sign-off counts 4,332 n-wells inside the slices as untapped; `make check-wells` finds 0 of 6,404 |
| `flat-timing` | func setup -48.4 ps at `u_slice2`'s scan inputs, hold -36.4 ps at FF at `mac_*` |

Later commits change the top's ECO for the next run (no clock work in the
fix pass, no balance onto a net that any split has cut); they are not in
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
