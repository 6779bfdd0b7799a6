{
  "top": "prec_slice",
  "files": [
    "build/satseen/src/rtl/rst_sync.sv",
    "build/satseen/src/rtl/clk_gate.sv",
    "build/satseen/src/rtl/ram_256x64.sv",
    "build/satseen/src/rtl/rf_128x64.sv",
    "build/satseen/src/rtl/rf_64x64.sv",
    "build/satseen/src/rtl/applier_lane.sv",
    "build/satseen/src/rtl/axi_regs.sv",
    "build/satseen/src/rtl/band_xbar.sv",
    "build/satseen/src/rtl/chan_ingest.sv",
    "build/satseen/src/rtl/cmac_add.sv",
    "build/satseen/src/rtl/cmac_addsat.sv",
    "build/satseen/src/rtl/cmac_band.sv",
    "build/satseen/src/rtl/cmac_booth.sv",
    "build/satseen/src/rtl/cmac_loop.sv",
    "build/satseen/src/rtl/cmac_pp.sv",
    "build/satseen/src/rtl/cmac_sat.sv",
    "build/satseen/src/rtl/cmac_scale.sv",
    "build/satseen/src/rtl/cmac_tree.sv",
    "build/satseen/src/rtl/coef_bank.sv",
    "build/satseen/src/rtl/fact_add.sv",
    "build/satseen/src/rtl/fact_booth.sv",
    "build/satseen/src/rtl/fact_csa_tree.sv",
    "build/satseen/src/rtl/fact_decode.sv",
    "build/satseen/src/rtl/fact_engine.sv",
    "build/satseen/src/rtl/fact_mac.sv",
    "build/satseen/src/rtl/fact_recip.sv",
    "build/satseen/src/rtl/fact_shift.sv",
    "build/satseen/src/rtl/lane_ctrl.sv",
    "build/satseen/src/rtl/lane_scale.sv",
    "build/satseen/src/rtl/lane_wbuf.sv",
    "build/satseen/src/rtl/out_merge.sv",
    "build/satseen/src/rtl/rtn_pipe.sv",
    "build/satseen/src/rtl/status_cnt.sv",
    "build/satseen/src/rtl/stream_buf.sv",
    "build/satseen/src/rtl/prec_slice.sv"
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
      "build/satseen/src/tb/tb_ref.sv",
      "build/satseen/src/tb/prec_slice_tb.sv"
    ],
    "inc": [
      "build/satseen/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "defines": [
      "TB_METAL_REV=1"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=backpressure +seed=4",
      "+test=skew +seed=5",
      "+test=overflow +seed=6",
      "+test=sets +seed=7",
      "+test=sat,satseen +seed=8",
      "+test=axi +seed=9",
      "+test=resets,rtn +seed=10",
      "+test=reset_min +seed=11",
      "+test=cross +seed=12",
      "+test=mute +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/satseen/src/model/prec_model.py",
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
