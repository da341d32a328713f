{
  "top": "cardoon_tre",
  "files": [
    "rtl/tre_pkg.sv",
    "rtl/cardoon_tre.sv",
    "rtl/port_slice.sv",
    "rtl/slice_adder.sv",
    "rtl/slice_desc_store.sv",
    "rtl/slice_ingress.sv",
    "rtl/slice_merge.sv",
    "rtl/slice_read_path.sv",
    "rtl/slice_release.sv",
    "rtl/slice_rescale.sv",
    "rtl/slice_stream_fifo.sv",
    "rtl/slice_time_compare.sv",
    "rtl/tre_cdc_handshake.sv",
    "rtl/tre_clock_gate.sv",
    "rtl/tre_event_counter.sv",
    "rtl/tre_ingress.sv",
    "rtl/tre_link_slice.sv",
    "rtl/tre_mgmt.sv",
    "rtl/tre_port_fifo.sv",
    "rtl/tre_port_parser.sv",
    "rtl/tre_reg_file.sv",
    "rtl/tre_reset_sync.sv",
    "rtl/tre_reset_tree.sv",
    "rtl/tre_sram_128x64.sv",
    "rtl/tre_sync.sv",
    "rtl/tre_time_base.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.853,
      "target_ns": 0.853
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cardoon_tre_tb",
    "files": [
      "tb/tre_tb_pkg.sv",
      "tb/cardoon_tre_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stalls",
      "+test=rescale",
      "+test=format",
      "+test=ports",
      "+test=disable",
      "+test=shared",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=crossing",
      "+test=registers",
      "+test=contention"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tre_model.py",
  "macros": [
    "fakeregfile_128x64",
    "port_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cardoon_tre/config.tcl",
    "sdc": [
      "constraints/cardoon_tre.func.sdc"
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
