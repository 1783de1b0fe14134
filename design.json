{
  "top": "foa",
  "files": [
    "rtl/foa_pkg.sv",
    "rtl/foa_tables_pkg.sv",
    "rtl/foa_averager.sv",
    "rtl/foa_band.sv",
    "rtl/foa_clock_gate.sv",
    "rtl/foa_decimator.sv",
    "rtl/foa_decimator_lines.sv",
    "rtl/foa_decimator_mac.sv",
    "rtl/foa_decimator_multiplier.sv",
    "rtl/foa_engine.sv",
    "rtl/foa_engine_cmul.sv",
    "rtl/foa_engine_window.sv",
    "rtl/foa_framebuf.sv",
    "rtl/foa_framebuf_port.sv",
    "rtl/foa_history.sv",
    "rtl/foa_output.sv",
    "rtl/foa_regs.sv",
    "rtl/foa_regs_main.sv",
    "rtl/foa_reset_sync.sv",
    "rtl/foa_scheduler.sv",
    "rtl/foa_scheduler_queue.sv",
    "rtl/foa_sram_1024x64.sv",
    "rtl/foa_sram_64x64.sv",
    "rtl/foa_sync.sv",
    "rtl/foa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.042,
      "target_ns": 9.042
    },
    {
      "port": "clk_reg",
      "period_ns": 20.833,
      "target_ns": 20.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "foa_tb",
    "files": [
      "tb/foa_tb_source.sv",
      "tb/foa_tb_checker.sv",
      "tb/foa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=two_channels",
      "+test=bunched",
      "+test=staggered",
      "+test=backpressure",
      "+test=fast_input",
      "+test=registers",
      "+test=config",
      "+test=extremes",
      "+test=resets",
      "+test=reset_sweep +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/foa_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/foa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
