{
  "top": "ogallala_pbm",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/test_clock_mux.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x32_2p.sv",
    "rtl/glitch_free_mux.sv",
    "rtl/ingest.sv",
    "rtl/playback_controller.sv",
    "rtl/descriptor_store.sv",
    "rtl/block_pool.sv",
    "rtl/vc_table.sv",
    "rtl/frame_reader.sv",
    "rtl/bank_scheduler.sv",
    "rtl/queue_bank.sv",
    "rtl/read_crossbar.sv",
    "rtl/frame_builder.sv",
    "rtl/rate_fifo.sv",
    "rtl/stream_output.sv",
    "rtl/config_registers.sv",
    "rtl/config_bridge.sv",
    "rtl/ogallala_pbm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_mem", "period_ns": 8, "target_ns": 8},
    {"port": "clk_cfg", "period_ns": 16, "target_ns": 16},
    {"port": "clk_hr", "period_ns": 10, "target_ns": 10},
    {"port": "clk_lr", "period_ns": 40, "target_ns": 40},
    {"port": "clk_scan", "period_ns": 50, "target_ns": 50}
  ],
  "reset": {"port": "rst_mem_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false},
    {"port": "rst_mod_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ogallala_pbm_tb",
    "files": ["tb/ogallala_pbm_tb_pkg.sv", "tb/ogallala_pbm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=low_rate",
      "+test=mixed",
      "+test=file_ends",
      "+test=bus_collide",
      "+test=errors",
      "+test=reset_mem",
      "+test=reset_mod",
      "+test=reset_cfg",
      "+test=reset_all",
      "+test=rate_switch",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/channel_queue.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
