{
  "top": "yasawa_l2",
  "files": [
    "rtl/yl2_pkg.sv",
    "rtl/yl2_ecc_pkg.sv",
    "rtl/yl2_ack_queue.sv",
    "rtl/yl2_arbiter.sv",
    "rtl/yl2_axi_master.sv",
    "rtl/yl2_clock_gate.sv",
    "rtl/yl2_csr.sv",
    "rtl/yl2_data_lane.sv",
    "rtl/yl2_data_scheduler.sv",
    "rtl/yl2_data_side.sv",
    "rtl/yl2_fill_buffers.sv",
    "rtl/yl2_fill_trackers.sv",
    "rtl/yl2_inv_queue.sv",
    "rtl/yl2_mem_test.sv",
    "rtl/yl2_ram_data.sv",
    "rtl/yl2_ram_sharer.sv",
    "rtl/yl2_ram_tag.sv",
    "rtl/yl2_req_queue.sv",
    "rtl/yl2_reset_sync.sv",
    "rtl/yl2_response.sv",
    "rtl/yl2_scrub_sched.sv",
    "rtl/yl2_slice_ctrl.sv",
    "rtl/yl2_status.sv",
    "rtl/yl2_sync.sv",
    "rtl/yl2_tag_pipe.sv",
    "rtl/yl2_writeback.sv",
    "rtl/yasawa_l2.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.072, "target_ns": 1.072},
    {"port": "cfg_clk", "period_ns": 2.144, "target_ns": 2.144}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "yasawa_l2_tb",
    "files": [
      "tb/yl2_tb_pkg.sv",
      "tb/yl2_model.sv",
      "tb/yl2_axi_checker.sv",
      "tb/yl2_axi_memory.sv",
      "tb/yl2_axil_checker.sv",
      "tb/yl2_axil_master.sv",
      "tb/yl2_core_agent.sv",
      "tb/yl2_xbar_checker.sv",
      "tb/yasawa_l2_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=hits",
      "+test=stores",
      "+test=misses",
      "+test=ordering",
      "+test=errors",
      "+test=scrub",
      "+test=bist",
      "+test=resets",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/yl2_model.sv",
  "macros": ["fakeram7_2048x39", "fakeram7_256x34", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": [
    {"figure": "bench_hit_cycles_per_line", "claimed": null},
    {"figure": "bench_hit_latency_cycles", "claimed": null},
    {"figure": "bench_fill_interval_cycles", "claimed": null}
  ],
  "lineage": {
    "kind": "own",
    "documents": [
      "\"Silent Stores for Free\" (Lepak and Lipasti, MICRO-33), section on ECC free silent store squashing"
    ]
  }
}
