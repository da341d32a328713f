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

The routed top of run 26 (0 router markers), before any ECO: the four
slices by their M4 obstruction (red) around the spine, whose M2 to M6
wiring fills it; the channel region's registers sit between the two slice
rows.

**The design is not signed off.** The port slice is: its sign-off run 6
(`signoff run signoff/port_slice.toml --record`) gave SIGNOFF PASS, 27
checks passed, DRC and LVS among them. The top has not been through a full
sign-off run: it is routed with no router marker (run 26) and streamed to
GDS, but its ECO stopped in the router, so its hold misses (-13.5 ps at FF
on its own extraction) are not mended.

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
| detailed route, top | no marker | 0 markers after seven iterations (runs 25 and 26); earlier 5,295 after three (run 20) | `runs/top-detail-route.rst` |
| main clock, top, routed | 853 ps | setup +1.1 ps at SS, hold -13.5 ps at FF, before the ECO | flow report `6_1_before`, run 26 |
| flat timing, both levels | every target | func, on both levels' extraction with the top unrepaired (run 26): setup +2.2 ps; hold -16.7 ps at SS and -26.2 ps at FF at `u_slice1/scan_*`, -7.2 ps at FF at `u_slice1/mac_*`; shift: setup +629.1 ps, hold -4.6 ps at FF at `u_slice1/mac_*` | `make flat-timing`, run 26 |
| slice mean clock arrival against the top's | within 42.65 ps | 29.7 to 42.9 ps earlier; `u_slice0` 0.25 ps over | same flat run |
| fixed latencies and scan shift, final netlists | pass | pass on the slice's final view and the top's routed netlist | `doc/verification.rst`, Final netlists |
| static IR drop, top | at most 2% | not run | |
| DRC, LVS, top | clean | not run | |

Slice sign-off run 6 is `signoff run signoff/port_slice.toml --record` on
the slice built by `make port_slice-final` with the flow at 187997b (run 22
in `runs/runs.rst`); its figures are in `runs/signoff.csv`. Run 4, before
the flow read its constraints after the parasitics and put the kit's via
resistance into its extraction, had hold misses of up to 5.0 ps and 39 pins
over the slew limit (`runs/slice-port-hold.rst`). Top figures are the
flow's own.

## Open

- The top: routed with no router marker (run 26: seven iterations, 39
  minutes on 14 threads), filled and streamed to GDS, but not ECO'd: the ECO
  stopped twice in its router on a pin beside a new cell (DRT-1231), and
  the routed database, unrepaired (setup +1.1 ps at SS, hold -13.5 ps at FF
  on the flow's extraction), stands as `6_final` only from a run with the
  ECO's repair off. No full top `signoff run`, and no flat timing on its
  extraction, yet (`runs/top-detail-route.rst`).
- Flat timing on both levels' extraction (func mode, the top routed but
  not ECO'd, run 26) misses hold by up to 26.2 ps at FF on `u_slice1`'s scan
  inputs and 7.2 ps at its MAC edge, and `u_slice0`'s registers are clocked
  42.9 ps before the top's, 0.25 ps over the limit; setup passes (+2.2 ps).
  In shift mode only `u_slice1/mac_*` misses, by 4.6 ps at FF. The top's ECO is meant
  to mend the hold misses; the clock offset needs the top's tree balanced
  against the slice's current views.
- Synthesis output is not byte-stable from run to run (the same cells in a
  different order), so a rebuild can place differently.
- `make check-targets` has not run on final databases of both levels, and
  the top has no sign-off IR-drop figure for the sum over both levels.
- The top's clock tree was balanced against the slice's views of run 22
  before their extraction had via resistance; the views were written again
  with it, and the top's tree has not been balanced against those.
- The top's global-route stage does no timing repair while overflow is
  left, and its routed database's ECO is not yet run.
- Repeated code (`duplicates`): the lock-and-reroute block of the two ECO
  scripts, and the flop swap of the two scan scripts.

## Use

```
make test        # what CI runs (about 25 minutes on 4 threads)
make signoff     # every level from a clean checkout to GDS, then sign-off and the own checks (hours)
make port_slice-final    # the slice to GDS and its views under build/port_slice/views
make flat-timing check-latency scan-shift check-floorplan check-targets    # own checks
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
| `scripts/` | own checks: floorplan, fixed latencies, scan shift, flat timing, SLVT share and IR drop over both levels |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, review, budgets, floorplan, verification, integration notes |
| `runs/` | run table and records |
