{
  "top": "prec_slice",
  "files": [
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/ram_256x64.sv",
    "rtl/rf_128x64.sv",
    "rtl/rf_64x64.sv",
    "rtl/stream_buf.sv",
    "rtl/band_xbar.sv",
    "rtl/coef_bank.sv",
    "rtl/applier_lane.sv",
    "rtl/out_merge.sv",
    "rtl/chan_ingest.sv",
    "rtl/fact_engine.sv",
    "rtl/status_cnt.sv",
    "rtl/axi_regs.sv",
    "rtl/rtn_pipe.sv",
    "rtl/prec_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "axi_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "prec_slice_tb",
    "files": ["tb/prec_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/prec_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_beam_symbols_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
