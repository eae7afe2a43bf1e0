`include "wfec_defs.vh"

// Block table of the sixteen window blocks, the arrival pipeline, the window
// base and the slot map operations. An arrival report is registered, then
// classified against the base and its good bit read in the read stage, and
// judged and written back in the decide stage. The decide stage takes the
// entry flags straight from the table and forwards only the good bit that the
// previous arrival wrote.
module wfec_ctrl_table (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire         arr_valid,
  input  wire [2:0]   arr_kind,
  input  wire [31:0]  arr_header,

  input  wire [7:0]   end_timeout,
  input  wire [9:0]   retx_timeout,

  input  wire         base_released,
  input  wire         mark_valid,
  input  wire [7:0]   mark_slot,
  input  wire         recover_start,
  input  wire [3:0]   recover_entry,
  input  wire         reserve_valid,
  input  wire [3:0]   reserve_entry,
  input  wire [15:0]  reserve_mask,
  output wire         reserve_taken,
  input  wire         request_queued,
  input  wire [3:0]   request_entry,

  output reg          base_valid,
  output reg  [11:0]  base,
  output wire [255:0] good,
  output wire [191:0] rebuilt,
  output wire [15:0]  full,
  output wire [15:0]  ended,
  output wire [15:0]  requested,
  output wire [15:0]  given_up,
  output wire [15:0]  recovering,

  output wire         decide_good,
  output wire         decide_accept,
  output reg  [31:0]  decide_header,
  output wire         base_set,
  output wire         retire,
  output wire         marks_idle,

  output reg  [1:0]   win_op,
  output reg  [3:0]   win_block,
  output reg  [15:0]  win_mask,

  output wire         event_good,
  output wire         event_crc,
  output wire         event_frame,
  output wire         event_dropped,
  output wire         busy
);

  // Entries below a position, bit i set for i < value
  function [15:0] below;
    input [3:0] value;
    integer i;
    begin
      for (i = 0; i < 16; i = i + 1)
        below[i] = (i < value);
    end
  endfunction

  function [15:0] one_hot;
    input [3:0] value;
    begin
      one_hot = 16'd1 << value;
    end
  endfunction

  // Cycle count for the timers
  reg [9:0] now;

  always @(posedge clk) begin
    if (!rst_n)
      now <= 10'd0;
    else
      now <= now + 10'd1;
  end

  // Read stage: input register
  reg        read_valid;
  reg [2:0]  read_kind;
  reg [31:0] read_header;

  always @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= arr_valid;
  end

  always @(posedge clk) begin
    read_kind   <= arr_kind;
    read_header <= arr_header;
  end

  // Read stage: classification
  // A first good arrival in the decide stage sets the base at the end of
  // this cycle, so the read stage already classifies against its block.
  reg         decide_valid;
  reg  [2:0]  decide_kind;
  wire [3:0]  read_entry;
  wire [3:0]  read_index;
  wire        first_base;
  wire        view_valid;
  wire [11:0] view_base;
  wire [11:0] distance;
  wire        read_inside;
  wire        read_ahead;
  wire        read_bit;

  assign read_entry  = read_header[3:0];
  assign read_index  = read_header[15:12];
  assign first_base  = decide_good && !base_valid;
  assign view_valid  = base_valid || first_base;
  assign view_base   = base_valid ? base : decide_header[11:0];
  assign distance    = read_header[11:0] - view_base;
  assign read_inside = !view_valid || (distance[11:4] == 8'd0);
  assign read_ahead  = view_valid && !distance[11] && (distance[11:4] != 8'd0);
  assign read_bit    = good[{read_entry, read_index}];

  // Read stage: blocks that an accepted arrival ends
  // These are the window blocks from the base up to the arrival's block,
  // and the arrival's own block for packet 15.
  wire [15:0] below_entry;
  wire [15:0] below_base;
  wire [15:0] earlier;
  wire [15:0] end_mask;

  assign below_entry = below(read_entry);
  assign below_base  = below(view_base[3:0]);
  assign earlier     = !view_valid ? 16'd0 :
                       (view_base[3:0] <= read_entry) ? (below_entry & ~below_base) :
                       (below_entry | ~below_base);
  assign end_mask    = earlier | ((read_index == 4'd15) ? one_hot(read_entry) : 16'd0);

  // Decide stage registers
  reg        decide_inside;
  reg        decide_ahead;
  reg        decide_bit;
  reg        decide_repeat;
  reg [15:0] decide_end_mask;
  reg [15:0] decide_entry;
  reg [15:0] decide_index;
  reg        last_accept;
  wire       decide_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      last_accept  <= 1'b0;
    end else begin
      decide_valid <= read_valid;
      last_accept  <= decide_accept;
    end
  end

  // The decide stage loads only behind a valid read. A repeat is then
  // compared with the last arrival loaded, which matters only when that
  // arrival was accepted in the cycle before, so it is the same header.
  wfec_icg u_decide_gate (
    .clk        (clk),
    .enable     (read_valid | ~rst_n),
    .test_enable(test_mode),
    .gated_clk  (decide_clk)
  );

  always @(posedge decide_clk) begin
    decide_kind     <= read_kind;
    decide_header   <= read_header;
    decide_inside   <= read_inside;
    decide_ahead    <= read_ahead;
    decide_bit      <= read_bit;
    decide_repeat   <= (read_header[15:12] == decide_header[15:12]) && (read_entry == decide_header[3:0]);
    decide_end_mask <= end_mask;
    decide_entry    <= one_hot(read_entry);
    decide_index    <= one_hot(read_index);
  end

  // Decide stage: judgement
  // The good bit was read a cycle ago. When the arrival just before this one
  // was accepted for the same slot, that write is forwarded here.
  wire [15:0] live;
  wire        entry_live;
  wire        entry_ended;
  wire        entry_given_up;
  wire        entry_recovering;
  wire        bit_now;
  wire        reserved;
  wire        blocked;
  wire        clear_slot;
  wire        ahead_event;
  wire [3:0]  decide_slot_entry;
  wire [3:0]  decide_slot_index;

  assign decide_slot_entry = decide_header[3:0];
  assign decide_slot_index = decide_header[15:12];

  assign entry_live       = |(live & decide_entry);
  assign entry_ended      = |(ended & decide_entry);
  assign entry_given_up   = |(given_up & decide_entry);
  assign entry_recovering = |(recovering & decide_entry);

  assign decide_good   = decide_valid && (decide_kind == `WFEC_ARR_GOOD);
  assign bit_now       = decide_bit || (decide_repeat && last_accept);
  assign reserved      = entry_recovering && !(decide_slot_index[3] && decide_slot_index[2]) && !bit_now;
  assign blocked       = !decide_inside || entry_given_up;
  assign decide_accept = decide_good && !blocked && !bit_now && !reserved;
  assign clear_slot    = decide_good && blocked;
  assign ahead_event   = decide_valid && decide_ahead &&
                         ((decide_kind == `WFEC_ARR_GOOD) || (decide_kind == `WFEC_ARR_AHEAD));
  assign base_set      = decide_accept && !base_valid;

  assign event_good    = decide_accept;
  assign event_crc     = decide_valid && (decide_kind == `WFEC_ARR_CRC);
  assign event_frame   = decide_valid && (decide_kind == `WFEC_ARR_FRAME);
  assign event_dropped = decide_valid && (((decide_kind == `WFEC_ARR_GOOD) && !decide_accept) ||
                                          (decide_kind == `WFEC_ARR_BEHIND) ||
                                          (decide_kind == `WFEC_ARR_HELD) ||
                                          (decide_kind == `WFEC_ARR_AHEAD));

  // Open block and its end timer
  // Every accepted arrival ends the blocks before its own, so at most one
  // block is live and not ended. Only that block runs an end timer.
  reg        open_valid;
  reg [3:0]  open_entry;
  reg [9:0]  end_deadline;
  wire       open_new;
  wire       open_close;
  wire       end_expire;
  wire       window_clk;

  assign open_new   = decide_accept && !entry_ended && !entry_live && (decide_slot_index != 4'd15);
  assign open_close = decide_accept && !entry_ended && (decide_slot_index == 4'd15);
  assign end_expire = open_valid && (now == end_deadline);

  always @(posedge clk) begin
    if (!rst_n)
      open_valid <= 1'b0;
    else if (open_new)
      open_valid <= 1'b1;
    else if (open_close || end_expire || ahead_event)
      open_valid <= 1'b0;
  end

  always @(posedge window_clk) begin
    if (open_new) begin
      open_entry   <= decide_slot_entry;
      end_deadline <= now + {2'b00, end_timeout};
    end
  end

  // Retirement
  // Arrivals in flight hold it off, so that the base and the entries that the
  // read stage saw stay put until the decide stage has written them.
  reg  [15:0] mark_mask;
  reg  [3:0]  mark_entry;
  wire        arrival_busy;
  wire        base_ended;

  assign arrival_busy = (read_valid && ((read_kind == `WFEC_ARR_GOOD) || (read_kind == `WFEC_ARR_AHEAD))) ||
                        (decide_valid && ((decide_kind == `WFEC_ARR_GOOD) || (decide_kind == `WFEC_ARR_AHEAD)));
  assign base_ended   = ended[base[3:0]];
  assign retire       = base_valid && base_ended && base_released && !arrival_busy && (mark_mask == 16'd0);

  always @(posedge clk) begin
    if (!rst_n)
      base_valid <= 1'b0;
    else if (base_set)
      base_valid <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      base <= 12'd0;
    else if (base_set)
      base <= decide_header[11:0];
    else if (retire)
      base <= base + 12'd1;
  end

  // Entries
  wire [15:0] retire_entry;
  wire [15:0] mark_index;

  wire [15:0] entry_enable;
  wire [3:0]  group_clk;

  assign retire_entry = retire ? one_hot(base[3:0]) : 16'd0;
  assign mark_index   = one_hot(mark_slot[3:0]);

  // Entries are gated in groups of four, each open for every event that
  // may write one of its entries
  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_group
      wfec_icg u_entry_gate (
        .clk        (clk),
        .enable     ((|entry_enable[4*q +: 4]) | ~rst_n),
        .test_enable(test_mode),
        .gated_clk  (group_clk[q])
      );
    end
  endgenerate

  genvar e;
  generate
    for (e = 0; e < 16; e = e + 1) begin : g_entry
      reg  [15:0] good_row;
      reg  [11:0] rebuilt_row;
      reg  [4:0]  count;
      reg         live_flag;
      reg         ended_flag;
      reg         requested_flag;
      reg         given_up_flag;
      reg         recovering_flag;
      reg  [9:0]  retx_deadline;
      wire        take;
      wire        mark;
      wire        queued;
      wire        retx_expire;

      assign take        = decide_accept && decide_entry[e];
      assign mark        = mark_valid && (mark_slot[7:4] == e);
      assign queued      = request_queued && (request_entry == e);
      assign retx_expire = requested_flag && !given_up_flag && !full[e] && (now == retx_deadline);

      assign entry_enable[e] = retire_entry[e] || (decide_good && (decide_entry[e] || decide_end_mask[e])) ||
                               ahead_event || mark || (end_expire && (open_entry == e)) || queued ||
                               retx_expire || (recover_start && (recover_entry == e));

      always @(posedge group_clk[e / 4]) begin
        if (!rst_n || retire_entry[e]) begin
          good_row        <= 16'd0;
          rebuilt_row     <= 12'd0;
          count           <= 5'd0;
          live_flag       <= 1'b0;
          ended_flag      <= 1'b0;
          requested_flag  <= 1'b0;
          given_up_flag   <= 1'b0;
          recovering_flag <= 1'b0;
        end else begin
          if (take) begin
            good_row  <= good_row | decide_index;
            count     <= count + 5'd1;
            live_flag <= 1'b1;
          end

          if (mark)
            rebuilt_row <= rebuilt_row | mark_index[11:0];

          if ((decide_accept && decide_end_mask[e]) || ahead_event || (end_expire && (open_entry == e)))
            ended_flag <= 1'b1;

          if (queued)
            requested_flag <= 1'b1;

          if (retx_expire)
            given_up_flag <= 1'b1;

          if (recover_start && (recover_entry == e))
            recovering_flag <= 1'b1;
        end
      end

      always @(posedge group_clk[e / 4]) begin
        if (queued)
          retx_deadline <= now + retx_timeout;
      end

      assign good[16*e +: 16]    = good_row;
      assign rebuilt[12*e +: 12] = rebuilt_row;
      assign full[e]             = count[4] || (count[3] && count[2]);
      assign live[e]             = live_flag;
      assign ended[e]            = ended_flag;
      assign requested[e]        = requested_flag;
      assign given_up[e]         = given_up_flag;
      assign recovering[e]       = recovering_flag;
    end
  endgenerate

  // Slot map operations
  // A clear answers an arrival that the top took as good and we drop, and
  // goes first so that it reaches the slot before any later arrival there.
  // An arrival dropped for a reserved or already good slot gets no clear,
  // because the slot holds that packet's data either way.
  wire mark_issue;

  assign mark_issue    = (mark_mask != 16'd0) && !decide_good;
  assign reserve_taken = reserve_valid && !decide_good && (mark_mask == 16'd0) && !retire;
  assign marks_idle    = (mark_mask == 16'd0);

  always @(posedge clk) begin
    if (!rst_n)
      mark_mask <= 16'd0;
    else
      mark_mask <= (mark_issue ? 16'd0 : mark_mask) | (mark_valid ? mark_index : 16'd0);
  end

  // End timer and slot map operands
  wfec_icg u_window_gate (
    .clk        (clk),
    .enable     (decide_good | !marks_idle | mark_valid | retire | reserve_valid | ~rst_n),
    .test_enable(test_mode),
    .gated_clk  (window_clk)
  );

  always @(posedge window_clk) begin
    if (mark_valid)
      mark_entry <= mark_slot[7:4];
  end

  always @(posedge clk) begin
    if (!rst_n)
      win_op <= `WFEC_WIN_NONE;
    else if (clear_slot)
      win_op <= `WFEC_WIN_CLEAR;
    else if (mark_issue)
      win_op <= `WFEC_WIN_MARK;
    else if (retire)
      win_op <= `WFEC_WIN_CLEAR;
    else if (reserve_taken)
      win_op <= `WFEC_WIN_RESERVE;
    else
      win_op <= `WFEC_WIN_NONE;
  end

  always @(posedge window_clk) begin
    if (clear_slot) begin
      win_block <= decide_slot_entry;
      win_mask  <= decide_index;
    end else if (mark_issue) begin
      win_block <= mark_entry;
      win_mask  <= mark_mask;
    end else if (retire) begin
      win_block <= base[3:0];
      win_mask  <= 16'hffff;
    end else if (reserve_taken) begin
      win_block <= reserve_entry;
      win_mask  <= reserve_mask;
    end
  end

  assign busy = (|live) || (|ended) || read_valid || decide_valid || (mark_mask != 16'd0) || (win_op != `WFEC_WIN_NONE);

endmodule
