`include "wfec_defs.vh"

// Ingress: input registers, framing, write decision, quarter split and arrival reports.
// A packet's write decision is taken while its beat 1 sits in the input
// register, and goes out with that beat and again with beat 3. Every packet
// end and framing event passes two report stages, so that a complete packet
// is judged in the cycle its CRC result is ready. When one beat ends two
// packets, the second report waits a cycle in a holding register.
module wfec_ingress (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          test_mode,

  input  wire          rx_valid,
  input  wire          rx_sop,
  input  wire          rx_eop,
  input  wire [767:0]  rx_data,

  input  wire          win_valid,
  input  wire [11:0]   win_base,
  input  wire [1:0]    win_op,
  input  wire [3:0]    win_block,
  input  wire [15:0]   win_mask,

  output wire [3:0]    ing_valid,
  output wire [7:0]    ing_beat,
  output wire [31:0]   ing_slot,
  output wire [3:0]    ing_write,
  output wire [767:0]  ing_data,

  output reg           arr_valid,
  output reg  [2:0]    arr_kind,
  output reg  [31:0]   arr_header,

  output wire          beat_waiting,
  output wire          busy
);

  localparam [1:0] INSIDE = 2'd0;
  localparam [1:0] AHEAD  = 2'd1;
  localparam [1:0] BEHIND = 2'd2;

  // Block position against the window
  function [1:0] window_of;
    input        known;
    input [11:0] start;
    input [11:0] block;
    reg   [11:0] distance;
    begin
      distance = block - start;
      if (!known || distance < 12'd16)
        window_of = INSIDE;
      else if (distance < 12'd2048)
        window_of = AHEAD;
      else
        window_of = BEHIND;
    end
  endfunction

  // Input registers
  wire        input_clk;
  reg         in_valid;
  reg         in_sop;
  reg         in_eop;
  reg [767:0] in_data;

  wfec_icg u_gate_input (
    .clk        (clk),
    .enable     (rx_valid | !rst_n),
    .test_enable(test_mode),
    .gated_clk  (input_clk)
  );

  always @(posedge input_clk) begin
    in_sop  <= rx_sop;
    in_eop  <= rx_eop;
    in_data <= rx_data;
  end

  always @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= rx_valid;
  end

  // Framing
  reg       in_packet;
  reg [1:0] next_beat;

  wire       beat_start    = in_valid && in_sop;
  wire       beat_continue = in_valid && !in_sop && in_packet;
  wire       beat_stray    = in_valid && !in_sop && !in_packet;
  wire       beat_last     = beat_continue && (next_beat == 2'd3);
  wire       beat_one      = beat_continue && (next_beat == 2'd1);
  wire [1:0] beat_number   = in_sop ? 2'd0 : next_beat;

  wire drop_packet = in_packet && (!in_valid || in_sop);
  wire early_end   = in_valid && in_eop && (in_sop || (in_packet && (next_beat != 2'd3)));
  wire missing_end = beat_last && !in_eop;
  wire packet_end  = beat_last && in_eop;
  wire beat_event  = beat_stray || early_end || missing_end || packet_end;

  always @(posedge clk) begin
    if (!rst_n)
      in_packet <= 1'b0;
    else if (beat_start)
      in_packet <= !in_eop;
    else if (beat_continue)
      in_packet <= !in_eop && (next_beat != 2'd3);
    else if (!in_valid)
      in_packet <= 1'b0;
  end

  always @(posedge clk) begin
    if (beat_start)
      next_beat <= 2'd1;
    else if (beat_continue)
      next_beat <= next_beat + 2'd1;
  end

  // Report pipeline registers
  reg        early_drop;
  reg [31:0] early_drop_header;
  reg        early_valid;
  reg        early_complete;
  reg        early_written;
  reg [31:0] early_header;
  reg        judge_drop;
  reg [31:0] judge_drop_header;
  reg        judge_valid;
  reg        judge_complete;
  reg        judge_written;
  reg [31:0] judge_header;
  reg        hold_valid;
  reg [31:0] hold_header;

  // Header of the packet in progress
  reg [31:0] header;
  wire       header_clk;

  wfec_icg u_gate_header (
    .clk        (clk),
    .enable     (beat_start || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (header_clk)
  );

  always @(posedge header_clk) begin
    header <= in_data[31:0];
  end

  wire [7:0] header_slot = {header[3:0], header[15:12]};
  wire [7:0] beat_slot   = in_sop ? {in_data[3:0], in_data[15:12]} : header_slot;

  // Window and slot map
  wire        base_valid;
  wire [11:0] base;
  wire        taken_first;
  wire        taken_judged;
  wire        crc_ok;

  // Judging a complete packet
  wire [7:0] early_slot   = {early_header[3:0], early_header[15:12]};
  wire [7:0] judge_slot   = {judge_header[3:0], judge_header[15:12]};
  wire       judge_packet = judge_valid && judge_complete;

  // Own base. Control's base reaches the map up to four cycles after control
  // takes the first good report. Until then the top holds the block of its
  // own first good judgement since reset, which is the block control takes,
  // so that a stale packet in that time is not taken as inside the window.
  reg        own_valid;
  reg [11:0] own_base;
  wire       first_good;

  wire        view_valid = base_valid || own_valid;
  wire [11:0] view_base  = base_valid ? base : own_base;
  wire [1:0]  judge_window = window_of(view_valid, view_base, judge_header[11:0]);

  reg  [2:0] judge_kind;

  always @(*) begin
    if (!judge_packet)
      judge_kind = `WFEC_ARR_FRAME;
    else if (!crc_ok)
      judge_kind = `WFEC_ARR_CRC;
    else if (judge_window == BEHIND)
      judge_kind = `WFEC_ARR_BEHIND;
    else if (judge_window == AHEAD)
      judge_kind = `WFEC_ARR_AHEAD;
    else if (!judge_written || taken_judged)
      judge_kind = `WFEC_ARR_HELD;
    else
      judge_kind = `WFEC_ARR_GOOD;
  end

  wire judge_good = judge_packet && (judge_kind == `WFEC_ARR_GOOD);

  assign first_good = judge_good && !view_valid;

  always @(posedge clk) begin
    if (!rst_n)
      own_valid <= 1'b0;
    else if (first_good)
      own_valid <= 1'b1;
  end

  always @(posedge clk) begin
    if (first_good)
      own_base <= judge_header[11:0];
  end

  wfec_slot_map u_slot_map (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .win_valid  (win_valid),
    .win_base   (win_base),
    .win_op     (win_op),
    .win_block  (win_block),
    .win_mask   (win_mask),
    .base_valid (base_valid),
    .base       (base),
    .next_slot_a(beat_slot),
    .taken_a    (taken_first),
    .next_slot_b(early_slot),
    .taken_b    (taken_judged),
    .set_active (judge_packet),
    .set_valid  (judge_good),
    .set_slot   (judge_slot)
  );

  wfec_crc32 u_crc32 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .beat_valid(in_valid),
    .beat_start(in_sop),
    .beat_data (in_data),
    .crc_ok    (crc_ok)
  );

  // Write decision. The packet just before this one is judged in this very
  // cycle and its good bit is not in the map yet, so its good judgement on
  // the same slot refuses the write. A packet judged anything else was not
  // written there and refuses nothing. When that judgement is the first good
  // one, its block is the base for this decision already.
  wire same_as_previous = judge_good && (judge_slot == header_slot);
  wire inside_view      = (window_of(1'b1, view_base, header[11:0]) == INSIDE);
  wire inside_first     = (window_of(1'b1, judge_header[11:0], header[11:0]) == INSIDE);
  wire header_inside    = view_valid ? inside_view : (!first_good || inside_first);
  wire write_first      = beat_one && !in_eop && header_inside && !taken_first && !same_as_previous;

  reg packet_write;

  always @(posedge clk) begin
    if (beat_one)
      packet_write <= write_first;
  end

  // Quarter registers to the slices. The library's flip-flops only have an
  // inverted output, so we hold the data complemented and it reaches the
  // slices without an inverter per bit.
  wire       beat_sent = beat_start || beat_continue;
  wire       beat_write = write_first || (beat_last && packet_write);

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_quarter
      wire        quarter_clk;
      reg         valid_q;
      reg         write_q;
      reg [1:0]   beat_q;
      reg [7:0]   slot_q;
      reg [191:0] data_n;

      wfec_icg u_gate_quarter (
        .clk        (clk),
        .enable     (beat_sent | !rst_n),
        .test_enable(test_mode),
        .gated_clk  (quarter_clk)
      );

      always @(posedge quarter_clk) begin
        beat_q <= beat_number;
        slot_q <= beat_slot;
        data_n <= ~in_data[192*q+191:192*q];
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
          write_q <= 1'b0;
        end else begin
          valid_q <= beat_sent;
          write_q <= beat_write;
        end
      end

      assign ing_valid[q]               = valid_q;
      assign ing_write[q]               = write_q;
      assign ing_beat[2*q+1:2*q]        = beat_q;
      assign ing_slot[8*q+7:8*q]        = slot_q;
      assign ing_data[192*q+191:192*q]  = ~data_n;
    end
  endgenerate

  // Report pipeline
  wire [31:0] beat_header = (in_sop || !in_packet) ? in_data[31:0] : header;

  always @(posedge clk) begin
    if (!rst_n) begin
      early_drop  <= 1'b0;
      early_valid <= 1'b0;
      judge_drop  <= 1'b0;
      judge_valid <= 1'b0;
    end else begin
      early_drop  <= drop_packet;
      early_valid <= beat_event;
      judge_drop  <= early_drop;
      judge_valid <= early_valid;
    end
  end

  // Report data loads only with a report, one gate per stage. Under load a
  // packet ends in one cycle of four, so each stage is stopped in the other
  // three.
  wire early_clk;
  wire judge_clk;

  wfec_icg u_gate_early (
    .clk        (clk),
    .enable     (beat_event || drop_packet || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (early_clk)
  );

  wfec_icg u_gate_judge (
    .clk        (clk),
    .enable     (early_valid || early_drop || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (judge_clk)
  );

  always @(posedge early_clk) begin
    early_drop_header <= header;
    early_complete    <= packet_end;
    early_written     <= packet_write;
    early_header      <= beat_header;
  end

  always @(posedge judge_clk) begin
    judge_drop_header <= early_drop_header;
    judge_complete    <= early_complete;
    judge_written     <= early_written;
    judge_header      <= early_header;
  end

  // Report register and its holding register. A held report and a dropped
  // packet never meet, because the beat that ends two packets leaves none open.
  always @(posedge clk) begin
    if (!rst_n) begin
      arr_valid  <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      arr_valid  <= hold_valid || judge_drop || judge_valid;
      hold_valid <= judge_valid && (hold_valid || judge_drop);
    end
  end

  wire arrival_clk;

  wfec_icg u_gate_arrival (
    .clk        (clk),
    .enable     (hold_valid || judge_drop || judge_valid || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (arrival_clk)
  );

  always @(posedge arrival_clk) begin
    if (hold_valid || judge_drop)
      arr_kind <= `WFEC_ARR_FRAME;
    else
      arr_kind <= judge_kind;

    if (hold_valid)
      arr_header <= hold_header;
    else if (judge_drop)
      arr_header <= judge_drop_header;
    else
      arr_header <= judge_header;

    hold_header <= judge_header;
  end

  assign beat_waiting = in_valid;
  assign busy = in_valid || in_packet || early_drop || early_valid || judge_drop ||
                judge_valid || hold_valid || arr_valid;

endmodule
