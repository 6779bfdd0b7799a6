{
  "top": "prec_slice",
  "files": [
    "build/mute/src/rtl/rst_sync.sv",
    "build/mute/src/rtl/clk_gate.sv",
    "build/mute/src/rtl/ram_256x64.sv",
    "build/mute/src/rtl/rf_128x64.sv",
    "build/mute/src/rtl/rf_64x64.sv",
    "build/mute/src/rtl/applier_lane.sv",
    "build/mute/src/rtl/axi_regs.sv",
    "build/mute/src/rtl/band_xbar.sv",
    "build/mute/src/rtl/chan_ingest.sv",
    "build/mute/src/rtl/cmac_add.sv",
    "build/mute/src/rtl/cmac_addsat.sv",
    "build/mute/src/rtl/cmac_band.sv",
    "build/mute/src/rtl/cmac_booth.sv",
    "build/mute/src/rtl/cmac_loop.sv",
    "build/mute/src/rtl/cmac_pp.sv",
    "build/mute/src/rtl/cmac_sat.sv",
    "build/mute/src/rtl/cmac_scale.sv",
    "build/mute/src/rtl/cmac_tree.sv",
    "build/mute/src/rtl/coef_bank.sv",
    "build/mute/src/rtl/fact_add.sv",
    "build/mute/src/rtl/fact_booth.sv",
    "build/mute/src/rtl/fact_csa_tree.sv",
    "build/mute/src/rtl/fact_decode.sv",
    "build/mute/src/rtl/fact_engine.sv",
    "build/mute/src/rtl/fact_mac.sv",
    "build/mute/src/rtl/fact_recip.sv",
    "build/mute/src/rtl/fact_shift.sv",
    "build/mute/src/rtl/lane_ctrl.sv",
    "build/mute/src/rtl/lane_scale.sv",
    "build/mute/src/rtl/lane_wbuf.sv",
    "build/mute/src/rtl/out_merge.sv",
    "build/mute/src/rtl/rtn_pipe.sv",
    "build/mute/src/rtl/status_cnt.sv",
    "build/mute/src/rtl/stream_buf.sv",
    "build/mute/src/rtl/prec_slice.sv"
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
      "build/mute/src/tb/tb_ref.sv",
      "build/mute/src/tb/prec_slice_tb.sv"
    ],
    "inc": [
      "build/mute/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=backpressure +seed=4",
      "+test=skew +seed=5",
      "+test=overflow +seed=6",
      "+test=sets +seed=7",
      "+test=sat +seed=8",
      "+test=axi +seed=9",
      "+test=resets,rtn +seed=10",
      "+test=reset_min +seed=11",
      "+test=cross +seed=12",
      "+test=mute +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/mute/src/model/prec_model.py",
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
