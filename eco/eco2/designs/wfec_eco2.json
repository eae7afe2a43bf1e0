{
  "top": "wfec",
  "files": ["build/eco2/src/rtl/*.v"],
  "inc": ["build/eco2/src/rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "wfec_tb",
    "files": ["build/eco2/src/model/wfec_model.sv", "build/eco2/src/tb/wfec_gen.sv", "build/eco2/src/tb/wfec_tb.sv"],
    "inc": ["build/eco2/src/tb"],
    "plusargs": ["+test=workload", "+test=idle", "+test=losses", "+test=retransmit", "+test=errors", "+test=window", "+test=backpressure", "+test=recovery", "+test=limits", "+test=registers", "+test=resets"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/wfec_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x34", "fakeram7_64x28", "wfec_slice", "wfec_ctrl"],
  "platform": "asap7",
  "flow": {"config": "flow/wfec/settings.tcl", "sdc": ["constraints/wfec.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
