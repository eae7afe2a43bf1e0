{
  "top": "wfec_ctrl",
  "files": ["build/eco2/src/rtl/wfec_ctrl*.v", "build/eco2/src/rtl/wfec_gf_*.v", "build/eco2/src/rtl/wfec_icg.v", "build/eco2/src/rtl/wfec_sram_256x34.v", "build/eco2/src/rtl/wfec_sram_64x28.v"],
  "inc": ["build/eco2/src/rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "wfec_tb",
    "files": ["build/eco2/src/rtl/wfec.v", "build/eco2/src/rtl/wfec_clock_root.v", "build/eco2/src/rtl/wfec_crc32.v", "build/eco2/src/rtl/wfec_egress.v", "build/eco2/src/rtl/wfec_ingress.v", "build/eco2/src/rtl/wfec_regs.v", "build/eco2/src/rtl/wfec_reset.v", "build/eco2/src/rtl/wfec_rr_stage.v", "build/eco2/src/rtl/wfec_slot_map.v", "build/eco2/src/rtl/wfec_sync.v", "build/eco2/src/rtl/wfec_test_mux.v", "build/eco2/src/rtl/wfec_slice*.v", "build/eco2/src/rtl/wfec_sram_256x128.v", "build/eco2/src/model/wfec_model.sv", "build/eco2/src/tb/wfec_gen.sv", "build/eco2/src/tb/wfec_tb.sv"],
    "inc": ["build/eco2/src/rtl", "build/eco2/src/tb"],
    "plusargs": ["+test=workload", "+test=idle", "+test=losses", "+test=retransmit", "+test=errors", "+test=window", "+test=backpressure", "+test=recovery", "+test=limits", "+test=registers", "+test=resets"],
    "instance": "dut.u_ctrl"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/wfec_model.sv",
  "macros": ["fakeram7_256x34", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/wfec_ctrl/settings.tcl", "sdc": ["constraints/wfec_ctrl.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
