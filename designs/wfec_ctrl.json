{
  "top": "wfec_ctrl",
  "files": ["rtl/wfec_ctrl*.v", "rtl/wfec_gf_*.v", "rtl/wfec_icg.v", "rtl/wfec_sram_256x34.v", "rtl/wfec_sram_64x28.v"],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "wfec_tb",
    "files": ["rtl/wfec.v", "rtl/wfec_clock_root.v", "rtl/wfec_crc32.v", "rtl/wfec_egress.v", "rtl/wfec_ingress.v", "rtl/wfec_regs.v", "rtl/wfec_reset.v", "rtl/wfec_rr_stage.v", "rtl/wfec_slot_map.v", "rtl/wfec_sync.v", "rtl/wfec_test_mux.v", "rtl/wfec_slice*.v", "rtl/wfec_sram_256x128.v", "model/wfec_model.sv", "tb/wfec_gen.sv", "tb/wfec_tb.sv"],
    "inc": ["rtl", "tb"],
    "plusargs": ["+test=workload", "+test=idle", "+test=losses", "+test=retransmit", "+test=errors", "+test=window", "+test=backpressure", "+test=recovery", "+test=limits", "+test=registers", "+test=resets"],
    "instance": "dut.u_ctrl"
  },
  "spec": "doc/specification.rst",
  "model": "model/wfec_model.sv",
  "macros": ["fakeram7_256x34", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/wfec_ctrl/settings.tcl", "sdc": ["constraints/wfec_ctrl.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
