# Cardoon-TRE

Cardoon-TRE is a four-port, timing-accurate traffic replay engine for ASAP7 at
1.171875 GHz (853 ps). It takes 4 KB blocks of captured records from a storage
DMA on a 512-bit AXI4-Stream input and launches every frame on one of four
128-bit MAC links at its captured time, or at that time rescaled by a per-port
speed factor. The top level `cardoon_tre` (the spine) holds the record parser,
the per-port input FIFOs with their credits, the time base and the register
port. Around it sit four copies of the hardened partition `port_slice`, one per
port, each with 4 streams and 9 `fakeregfile_128x64` macros (36 in all; the
run record on sizing STREAMS explains why not the 68 that 8 streams would
give).

![Port slice at 4 streams, routed](doc/images/port_slice_routed.png)

The routed port slice (79.488 x 155.52 um, M5 in blue and M6 in green over
the cell outlines): logic to the west, the descriptor macro beside the merge
and release logic, and one column pair of stream macros facing each other
across a 14 um channel. M6 carries signals only between the reserved tracks.

![Top level, routed](doc/images/cardoon_tre_routed.png)

The routed top of run 27, after its ECO: the four slices by their M4
obstruction (red) around the spine, whose M2 to M6 wiring fills it; the
channel region's registers sit between the two slice rows. The horizontal
line across the lower right slice is the one misrouted net of that run's
ECO (Top ECO record).

**The design is not signed off.** The port slice is: its sign-off run 6
(`signoff run signoff/port_slice.toml --record`) gave SIGNOFF PASS, 27
checks passed, DRC and LVS among them. The top has been through one full
sign-off run, on run 27 (`signoff run signoff/cardoon_tre.toml --record`):
SIGNOFF FAIL, 21 checks passed and 8 failed, each listed with its figure
and cause in `signoff/pending`. The ECO and grid scripts have been changed
for each cause since, and the next top run (run 28) has not finished.

RTL freeze: the RTL was frozen at commit 89703b0, the last commit that
changed `rtl/`. A later RTL change needs a reason from a report, a review or
a failing test.

## Targets and results

Sign-off figures are from `signoff run` (SS 0.63 V 100 C for setup, SS, TT
and FF for hold, 5% OCV, 10% on the SRAMs). Flow figures come from the
flow's own reports on its own extraction. Figures that involve the SRAMs
rest on their typical-only view and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| main clock, slice | 853 ps | setup +25.7 ps (SS), hold +7.1 ps (FF), all modes and corners | slice sign-off run 6, flow at 187997b |
| clock slew, slice | at most 60 ps at TT | 51.7 ps | slice sign-off run 6 |
| skew at the slice's port registers | at most 42.65 ps | 38.4 ps | slice sign-off run 6 |
| slew, slice | at most 320 ps | no pin over | slice sign-off run 6 |
| DRC and LVS, slice | clean | both pass (0 markers beyond the stock classes) | slice sign-off run 6 |
| static IR drop, slice | at most 1% | 0.50% | slice sign-off run 6 |
| slice cells | about 24,000 | 24,743 synthesized, 31,099 placed with hold and repair buffers | slice sign-off run 6 |
| slice utilization | 54% at floorplan | 60.4% routed | slice sign-off run 6 |
| SLVT share, slice | at most 32% | 12.5% (3,872 of 31,099) | slice flow report, 6_final of run 22 |
| frame rate on a stored 1,518-byte backlog | at least 127 bits/cycle | 127.83 | bench `test=workload` |
| launches on a 64-byte backlog | at most 6 cycles apart | 4.00 | bench `test=workload` |
| streamed 1,518-byte frames, four ports | at least 84.2 bits/cycle | 126.00 | bench `test=workload` |
| release latency, every instance | exactly 6 cycles | 6, asserted on every timed frame | bench `test=latency` |
| next winner | at most 6 cycles | asserted, max(6, beats) | bench `test=latency` |
| coverage, lines and branches | 90% | slice 100% / 100% | slice sign-off run 6 |
| mutants | 26 of 30, 14 of 20 | slice 28 / 18 | slice sign-off run 6 |
| channel between rows | at most 12 um | 8.64 um | `scripts/check_floorplan.py` |
| main clock, top, global route | 853 ps | setup +6.5 ps at SS, hold -12.4 ps at FF, without repair at that stage; no overflow | top flow `5_1_grt`, third run of `runs/top-detail-route.rst` |
| main clock, top, routed | 853 ps | setup -31.8 ps at SS (16 endpoints), hold -38.9 ps at FF (173 endpoints) | top sign-off, run 27 |
| clock slew, top | at most 60 ps at TT | 58.8 ps | top sign-off, run 27 |
| skew at the top's port registers | at most 42.65 ps | 61.6 ps at SS at `s_axis_tready` (3 of 1,047 over) | top sign-off, run 27 |
| slew and capacitance, top | at most 320 ps | no pin over (worst 301 ps), port buffers on every port | top sign-off, run 27 |
| detailed route, top | no marker | 44 router markers, all on one net (run 27); 0 before the ECO (run 26) | top sign-off, run 27 |
| DRC, LVS, top | clean | DRC 8 markers of M6.S.2 in the sampled windows; LVS shorts on the run's misrouted net, and the wells item (a tool row) | top sign-off, run 27 |
| n-well taps, both levels | every n-well tapped | 0 of 816 (slice) and 0 of 5,124 (top) without a tap | `make check-wells`, run 27 |
| coverage and mutants, top | 90%; 26 of 30, 14 of 20 | lines 99.77%, branches 99.65%; mutants 27 / 19 | top sign-off, run 27 |
| flat timing, both levels | every target | func, on both levels' extraction (run 27): setup -31.8 ps; hold -21.8 ps at SS and -38.9 ps at FF; misses at `u_slice1` scan, MAC, config and input ports and `u_slice0` status ports | `make flat-timing`, run 27 |
| slice mean clock arrival against the top's | within 42.65 ps | 10.1 to 48.5 ps later; `u_slice1` 5.8 ps over (run 27); 29.7 to 42.9 ps earlier before the ECO (run 26) | same flat run |
| fixed latencies and scan shift, final netlists | pass | pass on the slice's final view and the top's ECO'd netlist of run 27 | `make scan-shift check-latency`, run 27 |
| static IR drop, top | at most 2% | not computed on run 27 (its power check stopped on a cell name); 3.38% VDD, 2.96% VSS on the unrepaired run 26 | partial sign-off on run 26 |

Slice sign-off run 6 is `signoff run signoff/port_slice.toml --record` on
the slice built by `make port_slice-final` with the flow at 187997b (run 22
in `runs/runs.rst`); its figures are in `runs/signoff.csv`. Run 4, before
the flow read its constraints after the parasitics and put the kit's via
resistance into its extraction, had hold misses of up to 5.0 ps and 39 pins
over the slew limit (`runs/slice-port-hold.rst`). Top sign-off figures
are from the full run on run 27, whose ECO ran the scripts of c32a7ea (its
figures are in `runs/signoff.csv`); other top figures are the flow's own.

## Open

- The top is not signed off. Its full sign-off run on run 27 failed on
  slack, parasitics, power, ir, routing, drc, lvs and clocks, each with its
  figure and cause in `signoff/pending` and the Top ECO record. The ECO now
  runs in two passes with an extraction between, keeps new buffers out of
  the slices, names port buffers without brackets and mends the grid's M6
  strap ends. Its structure pass on run 26's route (run 28) ended on 75
  router markers on two nets, whose split buffers legal placement had moved
  82 um across a slice. The ECO now buffers such nets beside their driver
  and stops before routing on any new cell moved over 30 um; run to its
  route on run 26, it passed that point. The route, extraction and timing
  pass of that ECO have not been run.
- Port skew at the top: `s_axis_tready`'s register is clocked 61.6 ps after
  the mean at SS since the ECO's clock splits. No script mends it yet.
- IR drop at the top: 3.38% on VDD on the unrepaired route, against the
  top's 2%. Most of it lies in the slices' 32 nm M6 supply pins between the
  point where sign-off draws each slice's current and the top's M7 straps
  10.8 um apart. Denser M7 straps over the slices need a new grid and
  route.
- Sign-off's wells item counts the slices' n-wells as untapped at the top
  (a tool row); `make check-wells` stands in.
- Flat timing on run 27 misses setup and hold, and puts `u_slice1`'s
  registers 48.5 ps after the top's. The slices' insertion is now taken as
  their registers' mean arrival (278.6 ps), not the midpoint of the
  Liberty model's earliest and latest (322.1 ps), for the tree stage too,
  which has not been run again.
- Synthesis output is not byte-stable from run to run (the same cells in a
  different order), so a rebuild can place differently.

## Use

```
make test        # what CI runs (about 25 minutes on 4 threads)
make signoff     # every level from a clean checkout to GDS, then sign-off and the own checks (hours)
make port_slice-final    # the slice to GDS and its views under build/port_slice/views
make flat-timing check-latency scan-shift check-floorplan check-targets check-wells    # own checks
```

`make test` runs the sign-off command's lock, design, bench, coverage and
mutant checks at both levels, the slice flow through global placement with its own checks,
`signoff run --early` on the placed slice and the top's synthesized netlist,
the top floorplan and `scripts/check_floorplan.py`. `.ci/run` installs what
it needs and calls it.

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
