// Root clock gates of the four slices and control
module wfec_clock_root (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire [4:0] gate_open,

  input  wire       beat_waiting,
  input  wire       beat_sent,
  input  wire       ingress_busy,
  input  wire       egress_busy,
  input  wire       register_busy,

  input  wire       sts_active,
  input  wire       ctrl_pulse,
  input  wire       cmd_valid,
  input  wire [3:0] done_idle,
  input  wire       ctrl_input_pulse,

  output wire [3:0] slice_clk,
  output wire       ctrl_clk
);

  // Keep a gate open for the cycle after an input pulse, so that the
  // partition's input register takes the pulse's end and never holds it.
  reg slice_tail;
  reg ctrl_tail;

  always @(posedge clk) begin
    if (!rst_n) begin
      slice_tail <= 1'b0;
      ctrl_tail  <= 1'b0;
    end else begin
      slice_tail <= beat_sent || cmd_valid;
      ctrl_tail  <= ctrl_input_pulse;
    end
  end

  wire slice_common = beat_waiting || beat_sent || cmd_valid || slice_tail || sts_active;

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_slice
      wfec_icg u_gate_slice (
        .clk        (clk),
        .enable     (gate_open[q] || slice_common || !done_idle[q]),
        .test_enable(test_mode),
        .gated_clk  (slice_clk[q])
      );
    end
  endgenerate

  wfec_icg u_gate_ctrl (
    .clk        (clk),
    .enable     (gate_open[4] || ingress_busy || egress_busy || register_busy || sts_active ||
                 ctrl_pulse || ctrl_input_pulse || ctrl_tail),
    .test_enable(test_mode),
    .gated_clk  (ctrl_clk)
  );

endmodule
