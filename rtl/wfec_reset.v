// Reset synchronizers and the reset pipeline to the partitions
module wfec_reset (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       reg_clk,
  input  wire       reg_rst_n,
  input  wire       test_mode,
  output wire       core_rst_n,
  output wire [4:0] partition_rst_n,
  output wire [4:0] gate_open,
  output wire       reg_core_rst_n
);

  wire core_sync_n;
  wire reg_sync_n;

  wfec_sync u_sync_core (
    .clk(clk),
    .d  (rst_n),
    .q  (core_sync_n)
  );

  wfec_sync u_sync_reg (
    .clk(reg_clk),
    .d  (reg_rst_n),
    .q  (reg_sync_n)
  );

  // Scan shift takes the resets straight from the pins
  wfec_test_mux u_bypass_core (
    .test_mode (test_mode),
    .functional(core_sync_n),
    .bypass    (rst_n),
    .selected  (core_rst_n)
  );

  wfec_test_mux u_bypass_reg (
    .test_mode (test_mode),
    .functional(reg_sync_n),
    .bypass    (reg_rst_n),
    .selected  (reg_core_rst_n)
  );

  // Two stages to each partition, one copy per partition
  reg [4:0] stage1_n;
  reg [4:0] stage2_n;

  always @(posedge clk) begin
    stage1_n <= {5{core_rst_n}};
    stage2_n <= stage1_n;
  end

  assign partition_rst_n = stage2_n;

  // Gates stay open until each partition's own reset has ended
  assign gate_open = ~({5{core_rst_n}} & stage1_n & stage2_n);

endmodule
