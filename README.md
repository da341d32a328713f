# Cardoon-TRE

Cardoon-TRE is a four-port, timing-accurate traffic replay engine for ASAP7 at
1.171875 GHz (853 ps). It takes 4 KB blocks of captured records from a storage
DMA on a 512-bit AXI4-Stream input and launches every frame on one of four
128-bit MAC links at its captured time, or at that time rescaled by a per-port
speed factor. The top level `cardoon_tre` (the spine) holds the record parser,
the time base and the register port, around four copies of the hardened
partition `port_slice`, each with 17 `fakeregfile_128x64` macros.

The design is **not signed off**. The status below says what has been run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| main clock | 853 ps | not yet measured | |

## Layout

Not yet drawn.

## Use

```
make test        # what CI runs: sign-off lock, design and bench at both levels, early checks, slice placement
make signoff     # every level from a clean checkout to GDS, then sign-off (hours)
```

The project needs these tools on the path: `signoff` (the sign-off command of
this machine), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout, and OpenROAD-flow-scripts' ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` the SRAM model |
| `tb/`, `tests/` | self-checking testbench, its generated cases, own simulations |
| `model/` | Python reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, power grid, placement and later stages |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, review, budgets |
| `runs/` | run table and records |
