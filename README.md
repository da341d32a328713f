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

![Port slice at 4 streams, placed](doc/images/port_slice_placed.png)

The placed port slice (79.056 x 155.52 um): logic to the west, the
descriptor macro beside the merge and release logic, and one column pair of
stream macros facing each other across a 14 um channel.

![Top level, placed](doc/images/cardoon_tre_placed.png)

The placed top (flow/cardoon_tre/image.py on a DEF of `3_place.odb`): four
slices around the spine, with the far row 8.64 um above the near row; the
M7 to M9 straps cover the slices, and the spine's cells lie under its own
grid.

**The design is not signed off.** Both levels are placed and have clock
trees and global routes with no overflow; detailed routing of both is the
next step. No level has
been through a full `signoff run` yet.

## Targets and results

Figures from the bench come from `signoff run --only lock,design,bench` at
commit 218d61f (CI layout, clean clone), and again unchanged after e196278. Physical figures come from the
flow's own reports (SS 0.63 V 100 C with 5% OCV, 10% on the SRAMs, 26 ps setup
uncertainty); they are not sign-off figures, and those that involve the SRAMs
rest on their typical-only view and are estimates. The slice's physical run
used the current RTL (4 streams, registered slice inputs, reset tree inside
the slice).

| target | specification | measured | run |
|---|---|---|---|
| main clock, slice, after clock tree and global route | 853 ps, setup at SS | +5.4 ps setup; hold +9.5 ps FF; no overflow | slice flow `5_1_grt`, 456d962 |
| main clock, top's own paths, placed | 853 ps | +2.9 ps (ideal clock, slices as black boxes) | top run 12, `runs/runs.rst` |
| main clock, top after global route | 853 ps | +8.2 ps setup, hold +14.5 ps SS and -1.1 ps FF (one scan input); no overflow | top flow `5_1_grt`, d5b6642 |
| frame rate on a stored 1,518-byte backlog | at least 127 bits/cycle | 127.83 | bench `test=workload` |
| launches on a 64-byte backlog | at most 6 cycles apart | 4.00 | bench `test=workload` |
| streamed 1,518-byte frames, four ports | at least 84.2 bits/cycle | 126.00 | bench `test=workload` |
| release latency, every instance | exactly 6 cycles | 6, asserted on every timed frame | bench `test=latency` |
| next winner | at most 6 cycles | asserted, max(6, beats) | bench `test=latency` |
| slice cells as placed | about 24,000 | 24,620 (taps left out) | `runs/streams-sizing.rst`, 32a9482 |
| slice starting utilization | 54% | 54.0% at floorplan | slice flow |
| channel between rows | at most 12 um | 8.64 um | `scripts/check_floorplan.py` |
| SLVT share, slice | at most 32% | 18.9% placed | slice flow report |
| coverage, lines and branches | 90% | top 99.8% / 99.6%, slice 100% / 100% | `signoff --only coverage` after e196278 |
| mutants | 26 of 30, 14 of 20 | top 27 / 19, slice 28 / 18 | `signoff --only mutants` after e196278 |
| static IR drop | 1% slice, 2% top | not run | |
| flat timing across both levels | every target | not run | |
| DRC, LVS | clean | not run | |

## Open

- Routing, GDS and the full sign-off runs of both levels, flat timing, the
  one rebudget of the slice constraints and RTL freeze are still to come.
- The top misses FF hold by 1.1 ps on one scan input after global route.

## Use

```
make test        # what CI runs (about 30 minutes on 4 threads)
make signoff     # every level from a clean checkout to GDS, then sign-off (hours)
make port_slice-place cardoon_tre-place    # the flow through placement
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
| `scripts/` | own checks: floorplan, fixed latencies, scan shift |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, review, budgets, floorplan, verification, integration notes |
| `runs/` | run table and records |
