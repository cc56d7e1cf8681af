{
  "top": "hihi_voq",
  "files": [
    "build/eco/src/rtl/voq_clock_gate.sv",
    "build/eco/src/rtl/voq_link_ram.sv",
    "build/eco/src/rtl/voq_data_ram.sv",
    "build/eco/src/rtl/voq_reset_sync.sv",
    "build/eco/src/rtl/voq_port_reset.sv",
    "build/eco/src/rtl/voq_ahb_slave.sv",
    "build/eco/src/rtl/voq_top_regs.sv",
    "build/eco/src/rtl/voq_csr_hub.sv",
    "build/eco/src/rtl/voq_crc8.sv",
    "build/eco/src/rtl/voq_req_framer.sv",
    "build/eco/src/rtl/voq_gnt_deframer.sv",
    "build/eco/src/rtl/voq_lowest_leaf.sv",
    "build/eco/src/rtl/voq_leaf_index.sv",
    "build/eco/src/rtl/voq_ingress.sv",
    "build/eco/src/rtl/voq_free_list.sv",
    "build/eco/src/rtl/voq_queue_mgr.sv",
    "build/eco/src/rtl/voq_bank_port.sv",
    "build/eco/src/rtl/voq_cell_reader.sv",
    "build/eco/src/rtl/voq_buffer.sv",
    "build/eco/src/rtl/voq_req_ctrl.sv",
    "build/eco/src/rtl/voq_port_csr.sv",
    "build/eco/src/rtl/voq_port.sv",
    "build/eco/src/rtl/hihi_voq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hihi_voq_tb",
    "files": [
      "build/eco/src/tb/voq_bench_pkg.sv",
      "build/eco/src/tb/voq_port_model.sv",
      "build/eco/src/tb/voq_top_model.sv",
      "build/eco/src/tb/voq_arbiter.sv",
      "build/eco/src/tb/voq_line_source.sv",
      "build/eco/src/tb/voq_ahb_master.sv",
      "build/eco/src/tb/hihi_voq_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=multicast",
      "+test=full_buffer",
      "+test=resync",
      "+test=chip_reset",
      "+test=soft_reset",
      "+test=registers",
      "+test=bad_headers",
      "+test=pipeline",
      "+test=long_queues",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/voq_top_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "voq_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hihi_voq/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_fill_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
