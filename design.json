{
  "top": "wharfe_rxeq",
  "files": [
    "rtl/rxeq_ahb.sv",
    "rtl/rxeq_capture.sv",
    "rtl/rxeq_clock_gate.sv",
    "rtl/rxeq_dec.sv",
    "rtl/rxeq_echo.sv",
    "rtl/rxeq_ffe.sv",
    "rtl/rxeq_ffe_dot.sv",
    "rtl/rxeq_fifo.sv",
    "rtl/rxeq_pred.sv",
    "rtl/rxeq_ram_1p256x48.sv",
    "rtl/rxeq_ram_2p256x32.sv",
    "rtl/rxeq_regs.sv",
    "rtl/rxeq_reset_sync.sv",
    "rtl/rxeq_seq.sv",
    "rtl/rxeq_slicer.sv",
    "rtl/rxeq_sync2.sv",
    "rtl/rxeq_tracker.sv",
    "rtl/rxeq_tracker_engine.sv",
    "rtl/rxeq_tracker_table.sv",
    "rtl/wharfe_rxeq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "adc_fclk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wharfe_rxeq_tb",
    "files": [
      "tb/wharfe_rxeq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=exact",
      "+test=tone",
      "+test=tones",
      "+test=tone_change",
      "+test=core_reset",
      "+test=adc_reset",
      "+test=ahb_reset",
      "+test=adc_stop",
      "+test=restart",
      "+test=regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxeq_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wharfe_rxeq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Design of Low-Power Digital Datapath Circuits",
      "Optimization of CBADC Digital Estimation Filter for RISC-V Implementations"
    ]
  }
}
