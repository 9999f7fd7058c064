{
  "top": "kuban_isp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_1024x32.sv",
    "rtl/sram_1024x16.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/ring_node.sv",
    "rtl/regs.sv",
    "rtl/sensor_if.sv",
    "rtl/defect_encoder.sv",
    "rtl/defect_decoder.sv",
    "rtl/defect_list.sv",
    "rtl/defect_mean.sv",
    "rtl/defect.sv",
    "rtl/spatial_weight.sv",
    "rtl/spatial_csa.sv",
    "rtl/spatial_divide.sv",
    "rtl/spatial.sv",
    "rtl/temporal_fifo.sv",
    "rtl/temporal_ready_select.sv",
    "rtl/temporal_store_fifo.sv",
    "rtl/temporal.sv",
    "rtl/histogram_divider.sv",
    "rtl/histogram.sv",
    "rtl/tonemap.sv",
    "rtl/palette.sv",
    "rtl/kuban_isp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kuban_isp_tb",
    "files": [
      "tb/kuban_isp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_pix",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=reset_crossing",
      "+test=hist",
      "+test=stream",
      "+test=frame_err",
      "+test=ecc",
      "+test=ring",
      "+test=size"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kuban_isp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SEPS Computer System Low Cost Study, Appendix C"
    ]
  }
}