`include "wfec_defs.vh"

// Slice of the packet buffer and recovery array. It keeps one quarter of
// every packet in two banks of three SRAMs (bank A beats 0 and 1, bank B
// beats 2 and 3) and runs the GF(2^8) multiply-accumulate array over that
// quarter. Ingress writes each bank in the cycle after an odd beat arrives,
// and control's commands run in order in the cycles that ingress leaves free.
module wfec_slice (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     test_mode,
  input  wire                     scan_en,
  input  wire [2:0]               scan_in,
  output wire [2:0]               scan_out,

  input  wire                     ing_valid,
  input  wire [1:0]               ing_beat,
  input  wire [7:0]               ing_slot,
  input  wire                     ing_write,
  input  wire [191:0]             ing_data,

  input  wire                     cmd_valid,
  input  wire [1:0]               cmd_op,
  input  wire [7:0]               cmd_slot,
  input  wire                     cmd_first,
  input  wire [`WFEC_ACC_W-1:0]   cmd_acc,
  input  wire [8*`WFEC_ACC-1:0]   cmd_coef,

  output wire                     done_valid,
  output wire [1:0]               done_op,
  output wire [7:0]               done_slot,
  output wire                     done_idle,

  output wire                     egr_valid,
  output wire [1:0]               egr_beat,
  output wire [191:0]             egr_data
);

  // Ingress
  wire         write_a;
  wire         write_b;
  wire         ingress_busy;
  wire [7:0]   ingress_slot;
  wire [191:0] ingress_hi;
  wire [191:0] ingress_lo;

  wfec_slice_ingress u_ingress (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .ing_valid(ing_valid),
    .ing_beat (ing_beat),
    .ing_slot (ing_slot),
    .ing_write(ing_write),
    .ing_data (ing_data),
    .busy     (ingress_busy),
    .write_a  (write_a),
    .write_b  (write_b),
    .slot     (ingress_slot),
    .pair_hi  (ingress_hi),
    .pair_lo  (ingress_lo)
  );

  // Command queue and issue
  wire                     start;
  wire                     start_write;
  wire [7:0]               start_slot;
  wire [`WFEC_ACC_W-1:0]   start_acc;
  wire                     start_first;
  wire [8*`WFEC_ACC-1:0]   start_coef;
  wire                     second;
  wire                     second_write;
  wire [7:0]               second_slot;
  wire [`WFEC_ACC_W-1:0]   second_acc;
  wire [4:1]               release_phase;
  wire [5:1]               accum_phase;

  wfec_slice_issue u_issue (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_slot       (cmd_slot),
    .cmd_first      (cmd_first),
    .cmd_acc        (cmd_acc),
    .cmd_coef       (cmd_coef),
    .ingress_write_a(write_a),
    .ingress_busy   (ingress_busy),
    .start          (start),
    .start_write    (start_write),
    .start_slot     (start_slot),
    .start_acc      (start_acc),
    .start_first    (start_first),
    .start_coef     (start_coef),
    .second         (second),
    .second_write   (second_write),
    .second_slot    (second_slot),
    .second_acc     (second_acc),
    .release_phase  (release_phase),
    .accum_phase    (accum_phase),
    .done_valid     (done_valid),
    .done_op        (done_op),
    .done_slot      (done_slot),
    .done_idle      (done_idle)
  );

  // Banks
  wire [191:0] read_a_hi;
  wire [191:0] read_a_lo;
  wire [191:0] read_b_hi;
  wire [191:0] read_b_lo;
  wire [191:0] wrback_a_hi;
  wire [191:0] wrback_a_lo;
  wire [191:0] wrback_b_hi;
  wire [191:0] wrback_b_lo;

  wfec_slice_bank u_bank_a (
    .clk          (clk),
    .ingress_write(write_a),
    .ingress_slot (ingress_slot),
    .ingress_hi   (ingress_hi),
    .ingress_lo   (ingress_lo),
    .command      (start),
    .command_write(start_write),
    .command_slot (start_slot),
    .command_hi   (wrback_a_hi),
    .command_lo   (wrback_a_lo),
    .read_hi      (read_a_hi),
    .read_lo      (read_a_lo)
  );

  wfec_slice_bank u_bank_b (
    .clk          (clk),
    .ingress_write(write_b),
    .ingress_slot (ingress_slot),
    .ingress_hi   (ingress_hi),
    .ingress_lo   (ingress_lo),
    .command      (second),
    .command_write(second_write),
    .command_slot (second_slot),
    .command_hi   (wrback_b_hi),
    .command_lo   (wrback_b_lo),
    .read_hi      (read_b_hi),
    .read_lo      (read_b_lo)
  );

  // Egress
  wfec_slice_egress u_egress (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .release_phase(release_phase),
    .read_a_hi    (read_a_hi),
    .read_a_lo    (read_a_lo),
    .read_b_hi    (read_b_hi),
    .read_b_lo    (read_b_lo),
    .egr_valid    (egr_valid),
    .egr_beat     (egr_beat),
    .egr_data     (egr_data)
  );

  // Recovery array
  wfec_slice_array u_array (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .start_first(start_first),
    .start_coef (start_coef),
    .accum_phase(accum_phase),
    .read_a_hi  (read_a_hi),
    .read_a_lo  (read_a_lo),
    .read_b_hi  (read_b_hi),
    .read_b_lo  (read_b_lo),
    .write_a_acc(start_acc),
    .write_b_acc(second_acc),
    .write_a_hi (wrback_a_hi),
    .write_a_lo (wrback_a_lo),
    .write_b_hi (wrback_b_hi),
    .write_b_lo (wrback_b_lo)
  );

  // Chains are stitched in the layout
  assign scan_out = 3'b000;

endmodule
