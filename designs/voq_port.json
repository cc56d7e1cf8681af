{
  "top": "voq_port",
  "files": [
    "rtl/voq_clock_gate.sv",
    "rtl/voq_link_ram.sv",
    "rtl/voq_data_ram.sv",
    "rtl/voq_lowest_leaf.sv",
    "rtl/voq_leaf_index.sv",
    "rtl/voq_ingress.sv",
    "rtl/voq_free_list.sv",
    "rtl/voq_queue_mgr.sv",
    "rtl/voq_bank_port.sv",
    "rtl/voq_cell_reader.sv",
    "rtl/voq_buffer.sv",
    "rtl/voq_req_ctrl.sv",
    "rtl/voq_port_csr.sv",
    "rtl/voq_port.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "hihi_voq_tb",
    "files": [
      "rtl/voq_reset_sync.sv",
      "rtl/voq_port_reset.sv",
      "rtl/voq_ahb_slave.sv",
      "rtl/voq_top_regs.sv",
      "rtl/voq_csr_hub.sv",
      "rtl/voq_crc8.sv",
      "rtl/voq_req_framer.sv",
      "rtl/voq_gnt_deframer.sv",
      "rtl/hihi_voq.sv",
      "tb/voq_bench_pkg.sv",
      "tb/voq_port_model.sv",
      "tb/voq_top_model.sv",
      "tb/voq_arbiter.sv",
      "tb/voq_line_source.sv",
      "tb/voq_ahb_master.sv",
      "tb/hihi_voq_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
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
  "model": "tb/voq_port_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/voq_port/func.sdc"]},
  "goal": {"figure": "bench_lane_fill_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
