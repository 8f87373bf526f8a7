{
  "top": "musselshell",
  "files": [
    "rtl/ec_band_divider.v",
    "rtl/ec_bist.v",
    "rtl/ec_bist_gen.v",
    "rtl/ec_canceller.v",
    "rtl/ec_clock_gate.v",
    "rtl/ec_clock_mux.v",
    "rtl/ec_dt_seq.v",
    "rtl/ec_fb_coef.v",
    "rtl/ec_hist_aligner.v",
    "rtl/ec_law_compress.v",
    "rtl/ec_law_expand.v",
    "rtl/ec_level_ctrl.v",
    "rtl/ec_reset_sync.v",
    "rtl/ec_spi_register.v",
    "rtl/ec_spi_regs.v",
    "rtl/ec_sram_1p1024x64.v",
    "rtl/ec_sram_2p1024x32.v",
    "rtl/ec_step_divider.v",
    "rtl/ec_suppressor.v",
    "rtl/ec_sync.v",
    "rtl/ec_tap_lane.v",
    "rtl/ec_tdm_port.v",
    "rtl/musselshell.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "tdm_clk",
      "period_ns": 122.07,
      "target_ns": 122.07
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "musselshell_tb",
    "files": [
      "tb/musselshell_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 18,
    "plusargs": [
      "+test=workload +case=workload +frames=40",
      "+test=idle +case=idle +frames=8",
      "+test=bist +case=bist +frames=12",
      "+test=soft_resets +case=soft_resets +frames=22 +tdm_ns=30.5175",
      "+test=enable +case=partial +frames=16 +tdm_ns=30.5175",
      "+test=spi",
      "+test=resets +case=partial +frames=16 +seed=1 +tdm_ns=30.5175",
      "+test=resets +case=partial +frames=16 +seed=2",
      "+test=reset_cycles +case=partial +frames=16 +seed=3 +tdm_ns=30.5175",
      "+test=converge +case=converge +frames=160 +tdm_ns=30.5175",
      "+test=overrun +case=workload +frames=40 +tdm_ns=30.5175",
      "+test=test_mode +case=partial +frames=16 +tdm_ns=30.5175"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ecmodel.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/musselshell_func.sdc",
      "constraints/musselshell_shift.sdc",
      "constraints/musselshell_bist.sdc"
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
