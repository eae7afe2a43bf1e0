`include "wfec_defs.vh"

module wfec (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          test_mode,
  input  wire          scan_en,
  input  wire [15:0]   scan_in,
  output wire [15:0]   scan_out,

  input  wire          rx_valid,
  input  wire          rx_sop,
  input  wire          rx_eop,
  input  wire [767:0]  rx_data,

  output wire          rr_valid,
  input  wire          rr_ready,
  output wire [63:0]   rr_data,

  output wire          eg_valid,
  input  wire          eg_ready,
  output wire          eg_sop,
  output wire          eg_eop,
  output wire [767:0]  eg_data,

  input  wire          reg_clk,
  input  wire          reg_rst_n,
  input  wire          reg_req,
  input  wire          reg_write,
  input  wire [15:0]   reg_addr,
  input  wire [31:0]   reg_wdata,
  output wire          reg_ack,
  output wire [31:0]   reg_rdata
);

  // Resets
  wire       core_rst_n;
  wire [4:0] partition_rst_n;
  wire [4:0] gate_open;
  wire       reg_core_rst_n;

  wfec_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .partition_rst_n(partition_rst_n),
    .gate_open      (gate_open),
    .reg_core_rst_n (reg_core_rst_n)
  );

  // Partition interfaces
  wire [3:0]   ing_valid;
  wire [7:0]   ing_beat;
  wire [31:0]  ing_slot;
  wire [3:0]   ing_write;
  wire [767:0] ing_data;

  wire                    cmd_valid;
  wire [1:0]              cmd_op;
  wire [7:0]              cmd_slot;
  wire                    cmd_first;
  wire [`WFEC_ACC_W-1:0]  cmd_acc;
  wire [8*`WFEC_ACC-1:0]  cmd_coef;

  wire [3:0]   done_valid;
  wire [7:0]   done_op;
  wire [31:0]  done_slot;
  wire [3:0]   done_idle;

  wire [3:0]   egr_valid;
  wire [7:0]   egr_beat;
  wire [767:0] egr_data;

  wire         arr_valid;
  wire [2:0]   arr_kind;
  wire [31:0]  arr_header;

  wire         rel_valid;
  wire [31:0]  rel_header;
  wire [1:0]   rel_status;
  wire         crd_valid;

  wire         win_valid;
  wire [11:0]  win_base;
  wire [1:0]   win_op;
  wire [3:0]   win_block;
  wire [15:0]  win_mask;

  wire         req_valid;
  wire [27:0]  req_data;
  wire         req_ready;

  wire         cfg_valid;
  wire         cfg_write;
  wire [15:0]  cfg_addr;
  wire [31:0]  cfg_wdata;
  wire         sts_valid;
  wire [31:0]  sts_rdata;
  wire         sts_active;

  wire [3:0]   slice_clk;
  wire         ctrl_clk;

  // Ingress
  wire beat_waiting;
  wire ingress_busy;

  wfec_ingress u_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .rx_valid    (rx_valid),
    .rx_sop      (rx_sop),
    .rx_eop      (rx_eop),
    .rx_data     (rx_data),
    .win_valid   (win_valid),
    .win_base    (win_base),
    .win_op      (win_op),
    .win_block   (win_block),
    .win_mask    (win_mask),
    .ing_valid   (ing_valid),
    .ing_beat    (ing_beat),
    .ing_slot    (ing_slot),
    .ing_write   (ing_write),
    .ing_data    (ing_data),
    .arr_valid   (arr_valid),
    .arr_kind    (arr_kind),
    .arr_header  (arr_header),
    .beat_waiting(beat_waiting),
    .busy        (ingress_busy)
  );

  // Slices
  wfec_slice u_slice0 (
    .clk       (slice_clk[0]),
    .rst_n     (partition_rst_n[0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[2:0]),
    .scan_out  (scan_out[2:0]),
    .ing_valid (ing_valid[0]),
    .ing_beat  (ing_beat[1:0]),
    .ing_slot  (ing_slot[7:0]),
    .ing_write (ing_write[0]),
    .ing_data  (ing_data[191:0]),
    .cmd_valid (cmd_valid),
    .cmd_op    (cmd_op),
    .cmd_slot  (cmd_slot),
    .cmd_first (cmd_first),
    .cmd_acc   (cmd_acc),
    .cmd_coef  (cmd_coef),
    .done_valid(done_valid[0]),
    .done_op   (done_op[1:0]),
    .done_slot (done_slot[7:0]),
    .done_idle (done_idle[0]),
    .egr_valid (egr_valid[0]),
    .egr_beat  (egr_beat[1:0]),
    .egr_data  (egr_data[191:0])
  );

  wfec_slice u_slice1 (
    .clk       (slice_clk[1]),
    .rst_n     (partition_rst_n[1]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:3]),
    .scan_out  (scan_out[5:3]),
    .ing_valid (ing_valid[1]),
    .ing_beat  (ing_beat[3:2]),
    .ing_slot  (ing_slot[15:8]),
    .ing_write (ing_write[1]),
    .ing_data  (ing_data[383:192]),
    .cmd_valid (cmd_valid),
    .cmd_op    (cmd_op),
    .cmd_slot  (cmd_slot),
    .cmd_first (cmd_first),
    .cmd_acc   (cmd_acc),
    .cmd_coef  (cmd_coef),
    .done_valid(done_valid[1]),
    .done_op   (done_op[3:2]),
    .done_slot (done_slot[15:8]),
    .done_idle (done_idle[1]),
    .egr_valid (egr_valid[1]),
    .egr_beat  (egr_beat[3:2]),
    .egr_data  (egr_data[383:192])
  );

  wfec_slice u_slice2 (
    .clk       (slice_clk[2]),
    .rst_n     (partition_rst_n[2]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[8:6]),
    .scan_out  (scan_out[8:6]),
    .ing_valid (ing_valid[2]),
    .ing_beat  (ing_beat[5:4]),
    .ing_slot  (ing_slot[23:16]),
    .ing_write (ing_write[2]),
    .ing_data  (ing_data[575:384]),
    .cmd_valid (cmd_valid),
    .cmd_op    (cmd_op),
    .cmd_slot  (cmd_slot),
    .cmd_first (cmd_first),
    .cmd_acc   (cmd_acc),
    .cmd_coef  (cmd_coef),
    .done_valid(done_valid[2]),
    .done_op   (done_op[5:4]),
    .done_slot (done_slot[23:16]),
    .done_idle (done_idle[2]),
    .egr_valid (egr_valid[2]),
    .egr_beat  (egr_beat[5:4]),
    .egr_data  (egr_data[575:384])
  );

  wfec_slice u_slice3 (
    .clk       (slice_clk[3]),
    .rst_n     (partition_rst_n[3]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:9]),
    .scan_out  (scan_out[11:9]),
    .ing_valid (ing_valid[3]),
    .ing_beat  (ing_beat[7:6]),
    .ing_slot  (ing_slot[31:24]),
    .ing_write (ing_write[3]),
    .ing_data  (ing_data[767:576]),
    .cmd_valid (cmd_valid),
    .cmd_op    (cmd_op),
    .cmd_slot  (cmd_slot),
    .cmd_first (cmd_first),
    .cmd_acc   (cmd_acc),
    .cmd_coef  (cmd_coef),
    .done_valid(done_valid[3]),
    .done_op   (done_op[7:6]),
    .done_slot (done_slot[31:24]),
    .done_idle (done_idle[3]),
    .egr_valid (egr_valid[3]),
    .egr_beat  (egr_beat[7:6]),
    .egr_data  (egr_data[767:576])
  );

  // Control
  wfec_ctrl u_ctrl (
    .clk       (ctrl_clk),
    .rst_n     (partition_rst_n[4]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[13:12]),
    .scan_out  (scan_out[13:12]),
    .arr_valid (arr_valid),
    .arr_kind  (arr_kind),
    .arr_header(arr_header),
    .cmd_valid (cmd_valid),
    .cmd_op    (cmd_op),
    .cmd_slot  (cmd_slot),
    .cmd_first (cmd_first),
    .cmd_acc   (cmd_acc),
    .cmd_coef  (cmd_coef),
    .done_valid(done_valid),
    .done_op   (done_op),
    .done_slot (done_slot),
    .rel_valid (rel_valid),
    .rel_header(rel_header),
    .rel_status(rel_status),
    .crd_valid (crd_valid),
    .win_valid (win_valid),
    .win_base  (win_base),
    .win_op    (win_op),
    .win_block (win_block),
    .win_mask  (win_mask),
    .req_valid (req_valid),
    .req_data  (req_data),
    .req_ready (req_ready),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .sts_valid (sts_valid),
    .sts_rdata (sts_rdata),
    .sts_active(sts_active)
  );

  // Egress, slices in lockstep so slice 0 marks the beats
  wire egress_busy;

  wfec_egress u_egress (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .egr_valid (egr_valid[0]),
    .egr_beat  (egr_beat[1:0]),
    .egr_data  (egr_data),
    .rel_valid (rel_valid),
    .rel_header(rel_header),
    .rel_status(rel_status),
    .eg_valid  (eg_valid),
    .eg_ready  (eg_ready),
    .eg_sop    (eg_sop),
    .eg_eop    (eg_eop),
    .eg_data   (eg_data),
    .crd_valid (crd_valid),
    .busy      (egress_busy)
  );

  // Retransmission requests
  wfec_rr_stage u_rr_stage (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .req_valid(req_valid),
    .req_data (req_data),
    .req_ready(req_ready),
    .rr_valid (rr_valid),
    .rr_ready (rr_ready),
    .rr_data  (rr_data)
  );

  // Register port
  wire register_busy;

  wfec_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .core_rst_pin_n(rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_core_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .sts_valid     (sts_valid),
    .sts_rdata     (sts_rdata),
    .busy          (register_busy)
  );

  // Root clock gates
  wire ctrl_pulse = (win_op != `WFEC_WIN_NONE) || rel_valid || req_valid || sts_valid || cmd_valid;
  wire ctrl_input_pulse = arr_valid || crd_valid || cfg_valid || (done_valid != 4'b0);

  wfec_clock_root u_clock_root (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .gate_open       (gate_open),
    .beat_waiting    (beat_waiting),
    .beat_sent       (ing_valid[0]),
    .ingress_busy    (ingress_busy),
    .egress_busy     (egress_busy),
    .register_busy   (register_busy),
    .sts_active      (sts_active),
    .ctrl_pulse      (ctrl_pulse),
    .cmd_valid       (cmd_valid),
    .done_idle       (done_idle),
    .ctrl_input_pulse(ctrl_input_pulse),
    .slice_clk       (slice_clk),
    .ctrl_clk        (ctrl_clk)
  );

  // The top's own chains are stitched in the layout
  assign scan_out[15:14] = 2'b00;

endmodule
