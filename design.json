{
  "top": "prec_slice",
  "files": [
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/ram_256x64.sv",
    "rtl/rf_128x64.sv",
    "rtl/rf_64x64.sv",
    "rtl/applier_lane.sv",
    "rtl/axi_regs.sv",
    "rtl/band_xbar.sv",
    "rtl/chan_ingest.sv",
    "rtl/cmac_add.sv",
    "rtl/cmac_addsat.sv",
    "rtl/cmac_band.sv",
    "rtl/cmac_booth.sv",
    "rtl/cmac_loop.sv",
    "rtl/cmac_pp.sv",
    "rtl/cmac_sat.sv",
    "rtl/cmac_scale.sv",
    "rtl/cmac_tree.sv",
    "rtl/coef_bank.sv",
    "rtl/fact_add.sv",
    "rtl/fact_booth.sv",
    "rtl/fact_csa_tree.sv",
    "rtl/fact_decode.sv",
    "rtl/fact_engine.sv",
    "rtl/fact_mac.sv",
    "rtl/fact_recip.sv",
    "rtl/fact_shift.sv",
    "rtl/lane_ctrl.sv",
    "rtl/lane_scale.sv",
    "rtl/lane_wbuf.sv",
    "rtl/out_merge.sv",
    "rtl/rtn_pipe.sv",
    "rtl/status_cnt.sv",
    "rtl/stream_buf.sv",
    "rtl/prec_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prec_slice_tb",
    "files": [
      "tb/tb_ref.sv",
      "tb/prec_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=rtn +seed=3",
      "+test=backpressure +seed=4",
      "+test=skew +seed=5",
      "+test=overflow +seed=6",
      "+test=sets +seed=7",
      "+test=sat +seed=8",
      "+test=axi +seed=9",
      "+test=resets +seed=10",
      "+test=reset_min +seed=11",
      "+test=cross +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prec_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_symbols_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
