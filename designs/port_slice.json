{
  "top": "port_slice",
  "files": [
    "rtl/tre_pkg.sv",
    "rtl/tre_clock_gate.sv",
    "rtl/tre_sram_128x64.sv",
    "rtl/slice_desc_store.sv",
    "rtl/slice_ingress.sv",
    "rtl/slice_merge.sv",
    "rtl/slice_read_path.sv",
    "rtl/slice_release.sv",
    "rtl/slice_rescale.sv",
    "rtl/slice_stream_fifo.sv",
    "rtl/port_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.853,
      "target_ns": 0.853
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/tre_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/port_slice/config.tcl",
    "sdc": [
      "constraints/port_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mac_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
