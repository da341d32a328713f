{
  "top": "cardoon_tre",
  "files": ["rtl/tre_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.853, "target_ns": 0.853},
    {"port": "mgmt_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "mgmt_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/tre_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/cardoon_tre/config.tcl", "sdc": ["constraints/cardoon_tre.func.sdc"]},
  "goal": {"figure": "bench_mac_bits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
