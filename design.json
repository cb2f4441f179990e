{
  "top": "armyworm",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/clock_gate.v",
    "rtl/sram_2p_512x32.v",
    "rtl/sram_1p_512x64.v",
    "rtl/adc_capture.v",
    "rtl/adc_frame.v",
    "rtl/adc_sync.v",
    "rtl/host_link.v",
    "rtl/cfg_decode.v",
    "rtl/cfg_regs.v",
    "rtl/fire_seq.v",
    "rtl/out_fifo.v",
    "rtl/out_link.v",
    "rtl/coef_rom.v",
    "rtl/delay_line.v",
    "rtl/delay_tracker.v",
    "rtl/lane_sched.v",
    "rtl/interp_lane.v",
    "rtl/beam_sum.v",
    "rtl/shot_ctrl.v",
    "rtl/beam_engine.v",
    "rtl/mbist.v",
    "rtl/armyworm_core.v",
    "rtl/bsr_cell.v",
    "rtl/bsr_out_cell.v",
    "rtl/tap_ctrl.v",
    "rtl/armyworm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "adc_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "host_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "armyworm_tb",
    "files": [
      "tb/armyworm_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=trigger",
      "+test=bist",
      "+test=tap",
      "+test=config",
      "+test=range",
      "+test=reset",
      "+test=stale",
      "+test=stale_edge",
      "+test=sticky",
      "+test=requests"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/armyworm_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}