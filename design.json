{
  "top": "mayfly_tsi",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_256x64.sv",
    "rtl/crg.sv",
    "rtl/ing_if.sv",
    "rtl/sts_ptr.sv",
    "rtl/vt_ptr.sv",
    "rtl/frm_search.sv",
    "rtl/frm_crc.sv",
    "rtl/frm_bank.sv",
    "rtl/sig_ext.sv",
    "rtl/tsi_wr.sv",
    "rtl/tsi_rd.sv",
    "rtl/tsi_ctl.sv",
    "rtl/egr_seq.sv",
    "rtl/egr_map.sv",
    "rtl/egr_if.sv",
    "rtl/spi_if.sv",
    "rtl/regs.sv",
    "rtl/mbist.sv",
    "rtl/mayfly_core.sv",
    "rtl/mayfly_tsi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5734,
      "target_ns": 8.5734
    },
    {
      "port": "line_clk",
      "period_ns": 51.44,
      "target_ns": 51.44
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mayfly_tb",
    "files": [
      "model/mayfly_model_pkg.sv",
      "tb/mayfly_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=vt15",
      "+test=tu12",
      "+test=resets",
      "+test=spi",
      "+test=idle_bist",
      "+test=drift",
      "+test=workload",
      "+test=lomf_sticky",
      "+test=alarm_clear",
      "+test=false_pointer",
      "+test=short_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mayfly_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ds0_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
