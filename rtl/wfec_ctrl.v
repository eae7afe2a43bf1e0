`include "wfec_defs.vh"

// Control partition: the block table and arrivals, the release sequencer and
// command port, recovery, retransmission requests and the registers.
module wfec_ctrl (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     test_mode,
  input  wire                     scan_en,
  input  wire [1:0]               scan_in,
  output wire [1:0]               scan_out,

  input  wire                     arr_valid,
  input  wire [2:0]               arr_kind,
  input  wire [31:0]              arr_header,

  output wire                     cmd_valid,
  output wire [1:0]               cmd_op,
  output wire [7:0]               cmd_slot,
  output wire                     cmd_first,
  output wire [`WFEC_ACC_W-1:0]   cmd_acc,
  output wire [8*`WFEC_ACC-1:0]   cmd_coef,

  input  wire [3:0]               done_valid,
  input  wire [7:0]               done_op,
  input  wire [31:0]              done_slot,

  output wire                     rel_valid,
  output wire [31:0]              rel_header,
  output wire [1:0]               rel_status,

  input  wire                     crd_valid,

  output wire                     win_valid,
  output wire [11:0]              win_base,
  output wire [1:0]               win_op,
  output wire [3:0]               win_block,
  output wire [15:0]              win_mask,

  output wire                     req_valid,
  output wire [27:0]              req_data,
  input  wire                     req_ready,

  input  wire                     cfg_valid,
  input  wire                     cfg_write,
  input  wire [15:0]              cfg_addr,
  input  wire [31:0]              cfg_wdata,
  output wire                     sts_valid,
  output wire [31:0]              sts_rdata,
  output wire                     sts_active
);

  // Block table and arrivals
  wire         base_valid;
  wire [11:0]  base;
  wire [255:0] good;
  wire [191:0] rebuilt;
  wire [15:0]  full;
  wire [15:0]  ended;
  wire [15:0]  requested;
  wire [15:0]  given_up;
  wire [15:0]  recovering;
  wire         decide_good;
  wire         decide_accept;
  wire [31:0]  decide_header;
  wire         base_set;
  wire         retire;
  wire         table_marks_idle;
  wire         base_released;
  wire         mark_valid;
  wire [7:0]   mark_slot;
  wire         recover_start;
  wire [3:0]   recover_start_entry;
  wire [3:0]   recover_entry;
  wire         reserve_valid;
  wire [15:0]  reserve_mask;
  wire         reserve_taken;
  wire         request_queued;
  wire [3:0]   request_entry;
  wire [7:0]   end_timeout;
  wire [9:0]   retx_timeout;
  wire         event_good;
  wire         event_crc;
  wire         event_frame;
  wire         event_dropped;
  wire         table_busy;

  wfec_ctrl_table u_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .arr_valid     (arr_valid),
    .arr_kind      (arr_kind),
    .arr_header    (arr_header),
    .end_timeout   (end_timeout),
    .retx_timeout  (retx_timeout),
    .base_released (base_released),
    .mark_valid    (mark_valid),
    .mark_slot     (mark_slot),
    .recover_start (recover_start),
    .recover_entry (recover_start_entry),
    .reserve_valid (reserve_valid),
    .reserve_entry (recover_entry),
    .reserve_mask  (reserve_mask),
    .reserve_taken (reserve_taken),
    .request_queued(request_queued),
    .request_entry (request_entry),
    .base_valid    (base_valid),
    .base          (base),
    .good          (good),
    .rebuilt       (rebuilt),
    .full          (full),
    .ended         (ended),
    .requested     (requested),
    .given_up      (given_up),
    .recovering    (recovering),
    .decide_good   (decide_good),
    .decide_accept (decide_accept),
    .decide_header (decide_header),
    .base_set      (base_set),
    .retire        (retire),
    .marks_idle    (table_marks_idle),
    .win_op        (win_op),
    .win_block     (win_block),
    .win_mask      (win_mask),
    .event_good    (event_good),
    .event_crc     (event_crc),
    .event_frame   (event_frame),
    .event_dropped (event_dropped),
    .busy          (table_busy)
  );

  assign win_valid = base_valid;
  assign win_base  = base;

  // Releases, commands and descriptors
  wire                   recover_valid;
  wire [1:0]             recover_op;
  wire [7:0]             recover_slot;
  wire                   recover_first;
  wire [`WFEC_ACC_W-1:0] recover_acc;
  wire [8*`WFEC_ACC-1:0] recover_coef;
  wire                   recover_taken;
  wire                   release_marks_idle;
  wire                   lockstep_error;
  wire                   event_released;
  wire                   event_lost;
  wire                   release_busy;

  wfec_ctrl_release u_release (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .done_valid    (done_valid),
    .done_op       (done_op),
    .done_slot     (done_slot),
    .crd_valid     (crd_valid),
    .base_valid    (base_valid),
    .base          (base),
    .good          (good),
    .rebuilt       (rebuilt),
    .given_up      (given_up),
    .decide_good   (decide_good),
    .decide_accept (decide_accept),
    .decide_header (decide_header),
    .base_set      (base_set),
    .recover_valid (recover_valid),
    .recover_op    (recover_op),
    .recover_slot  (recover_slot),
    .recover_first (recover_first),
    .recover_acc   (recover_acc),
    .recover_coef  (recover_coef),
    .recover_taken (recover_taken),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_slot      (cmd_slot),
    .cmd_first     (cmd_first),
    .cmd_acc       (cmd_acc),
    .cmd_coef      (cmd_coef),
    .rel_valid     (rel_valid),
    .rel_header    (rel_header),
    .rel_status    (rel_status),
    .base_released (base_released),
    .mark_valid    (mark_valid),
    .mark_slot     (mark_slot),
    .marks_idle    (release_marks_idle),
    .lockstep_error(lockstep_error),
    .event_released(event_released),
    .event_lost    (event_lost),
    .busy          (release_busy)
  );

  // Recovery
  wire recover_busy;

  wfec_ctrl_recover u_recover (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .good         (good),
    .full         (full),
    .recovering   (recovering),
    .given_up     (given_up),
    .base_entry   (base[3:0]),
    .marks_idle   (table_marks_idle && release_marks_idle),
    .reserve_taken(reserve_taken),
    .cmd_taken    (recover_taken),
    .start        (recover_start),
    .start_entry  (recover_start_entry),
    .entry        (recover_entry),
    .reserve_valid(reserve_valid),
    .reserve_mask (reserve_mask),
    .cmd_valid    (recover_valid),
    .cmd_op       (recover_op),
    .cmd_slot     (recover_slot),
    .cmd_first    (recover_first),
    .cmd_acc      (recover_acc),
    .cmd_coef     (recover_coef),
    .busy         (recover_busy)
  );

  // Retransmission requests
  wire       event_sent;
  wire [1:0] event_discarded;
  wire       request_busy;

  wfec_ctrl_request u_request (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .base_valid     (base_valid),
    .base           (base),
    .base_set       (base_set),
    .set_block      (decide_header[11:0]),
    .retire         (retire),
    .good           (good),
    .full           (full),
    .ended          (ended),
    .requested      (requested),
    .given_up       (given_up),
    .queued         (request_queued),
    .queued_entry   (request_entry),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .event_sent     (event_sent),
    .event_discarded(event_discarded),
    .busy           (request_busy)
  );

  // Registers and counters
  wire regs_busy;

  wfec_ctrl_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .sts_valid      (sts_valid),
    .sts_rdata      (sts_rdata),
    .base_valid     (base_valid),
    .base           (base),
    .lockstep_error (lockstep_error),
    .event_good     (event_good),
    .event_crc      (event_crc),
    .event_frame    (event_frame),
    .event_dropped  (event_dropped),
    .event_rebuilt  (mark_valid),
    .event_lost     (event_lost),
    .event_sent     (event_sent),
    .event_discarded(event_discarded),
    .event_released (event_released),
    .event_retired  (retire),
    .end_timeout    (end_timeout),
    .retx_timeout   (retx_timeout),
    .busy           (regs_busy)
  );

  // Work pending, for the root clock gate
  reg active;

  always @(posedge clk) begin
    if (!rst_n)
      active <= 1'b0;
    else
      active <= table_busy || release_busy || recover_busy || request_busy || regs_busy;
  end

  assign sts_active = active;

  // Scan chains are stitched in the layout
  assign scan_out = 2'b00;

endmodule
