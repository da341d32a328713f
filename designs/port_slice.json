{
  "top": "port_slice",
  "files": ["rtl/tre_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.853, "target_ns": 0.853}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/tre_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/port_slice/config.tcl", "sdc": ["constraints/port_slice.func.sdc"]},
  "goal": {"figure": "bench_mac_bits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
