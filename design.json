{
  "top": "barreleye_rc",
  "files": [
    "rtl/rc_pkg.sv",
    "rtl/rc_clock_gate.sv",
    "rtl/rc_sync.sv",
    "rtl/rc_reset_sync.sv",
    "rtl/rc_sram_avail.sv",
    "rtl/rc_sram_ingress.sv",
    "rtl/rc_sram_egress.sv",
    "rtl/rc_popcount.sv",
    "rtl/rc_eligibility.sv",
    "rtl/rc_lane.sv",
    "rtl/rc_selector.sv",
    "rtl/rc_intake.sv",
    "rtl/rc_map_manager.sv",
    "rtl/rc_engine.sv",
    "rtl/rc_result.sv",
    "rtl/rc_apb_bridge.sv",
    "rtl/rc_registers.sv",
    "rtl/barreleye_rc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.233,
      "target_ns": 7.233
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "barreleye_rc_tb",
    "files": [
      "tb/barreleye_rc_apb_master.sv",
      "tb/barreleye_rc_request_driver.sv",
      "tb/barreleye_rc_result_monitor.sv",
      "tb/barreleye_rc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random1",
      "+test=random2 +seed=2",
      "+test=random3 +seed=3",
      "+test=cover",
      "+test=fullmap",
      "+test=format",
      "+test=bank",
      "+test=frame",
      "+test=apb",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+20251",
      "+test=bridge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rc_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
