`include "wfec_defs.vh"

// Release sequencer, command port and descriptor store. The sequencer walks
// the data packets of the window in order and reads the descriptor of each
// one that is good or rebuilt before it has the credits to release it, so
// that a backlog leaves at the slices' stream rate. An accepted arrival that
// is the next packet in sequence, with no read in progress, skips that read
// and is released from the decide stage with its own header. Recovery
// commands take the port when no release needs it.
module wfec_ctrl_release (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   test_mode,

  input  wire [3:0]             done_valid,
  input  wire [7:0]             done_op,
  input  wire [31:0]            done_slot,
  input  wire                   crd_valid,

  input  wire                   base_valid,
  input  wire [11:0]            base,
  input  wire [255:0]           good,
  input  wire [191:0]           rebuilt,
  input  wire [15:0]            given_up,
  input  wire                   decide_good,
  input  wire                   decide_accept,
  input  wire [31:0]            decide_header,
  input  wire                   base_set,

  input  wire                   recover_valid,
  input  wire [1:0]             recover_op,
  input  wire [7:0]             recover_slot,
  input  wire                   recover_first,
  input  wire [`WFEC_ACC_W-1:0] recover_acc,
  input  wire [8*`WFEC_ACC-1:0] recover_coef,
  output wire                   recover_taken,

  output reg                    cmd_valid,
  output reg  [1:0]             cmd_op,
  output reg  [7:0]             cmd_slot,
  output reg                    cmd_first,
  output reg  [`WFEC_ACC_W-1:0] cmd_acc,
  output reg  [8*`WFEC_ACC-1:0] cmd_coef,
  output reg                    rel_valid,
  output reg  [31:0]            rel_header,
  output reg  [1:0]             rel_status,

  output wire                   base_released,
  output wire                   mark_valid,
  output wire [7:0]             mark_slot,
  output wire                   marks_idle,
  output reg                    lockstep_error,
  output wire                   event_released,
  output wire                   event_lost,
  output wire                   busy
);

  // Lowest set bit of a descriptor mask
  function [3:0] lowest;
    input [11:0] bits;
    integer i;
    begin
      lowest = 4'd0;
      for (i = 11; i >= 0; i = i - 1)
        if (bits[i])
          lowest = i[3:0];
    end
  endfunction

  // Completions from the slices
  reg [3:0]  done_valid_in;
  reg [7:0]  done_op_in;
  reg [31:0] done_slot_in;
  reg        credit_in;

  always @(posedge clk) begin
    if (!rst_n) begin
      done_valid_in <= 4'd0;
      credit_in     <= 1'b0;
    end else begin
      done_valid_in <= done_valid;
      credit_in     <= crd_valid;
    end
  end

  always @(posedge clk) begin
    done_op_in   <= done_op;
    done_slot_in <= done_slot;
  end

  // Lockstep check against slice 0
  wire completed;
  wire mismatch;

  assign completed = done_valid_in[0];
  assign mismatch  = ((done_valid_in != 4'd0) && (done_valid_in != 4'hf)) ||
                     (completed && ((done_op_in[1:0] != done_op_in[3:2]) ||
                                    (done_op_in[1:0] != done_op_in[5:4]) ||
                                    (done_op_in[1:0] != done_op_in[7:6]) ||
                                    (done_slot_in[7:0] != done_slot_in[15:8]) ||
                                    (done_slot_in[7:0] != done_slot_in[23:16]) ||
                                    (done_slot_in[7:0] != done_slot_in[31:24])));

  always @(posedge clk) begin
    if (!rst_n)
      lockstep_error <= 1'b0;
    else if (mismatch)
      lockstep_error <= 1'b1;
  end

  assign mark_valid = completed && (done_op_in[1:0] == `WFEC_OP_WRBACK);
  assign mark_slot  = done_slot_in[7:0];

  // Outstanding commands, oldest first, by table entry
  reg  [2:0] pending_count;
  reg  [3:0] pending_entry [0:3];
  wire       issue;
  wire [3:0] issue_entry;
  wire       completion_pop;
  wire [2:0] count_after_pop;
  wire       base_pending;
  wire       room;

  assign completion_pop      = completed && (pending_count != 3'd0);
  assign count_after_pop = pending_count - {2'b00, completion_pop};
  assign room            = !pending_count[2];
  assign base_pending    = ((pending_count > 3'd0) && (pending_entry[0] == base[3:0])) ||
                           ((pending_count > 3'd1) && (pending_entry[1] == base[3:0])) ||
                           ((pending_count > 3'd2) && (pending_entry[2] == base[3:0])) ||
                           ((pending_count > 3'd3) && (pending_entry[3] == base[3:0]));

  always @(posedge clk) begin
    if (!rst_n)
      pending_count <= 3'd0;
    else
      pending_count <= count_after_pop + {2'b00, issue};
  end

  // Entries move only for an issue or a completion
  wire command_clk;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_pending
      always @(posedge command_clk) begin
        if (issue && (count_after_pop == p))
          pending_entry[p] <= issue_entry;
        else if (completion_pop && (p < 3))
          pending_entry[p] <= pending_entry[(p + 1) % 4];
      end
    end
  endgenerate

  // Egress credits
  reg  [3:0] credits;
  wire       spend;

  always @(posedge clk) begin
    if (!rst_n)
      credits <= 4'd12;
    else
      credits <= credits - (spend ? 4'd4 : 4'd0) + {3'd0, credit_in};
  end

  // Candidate packet
  reg  [11:0] release_block;
  reg  [3:0]  release_index;
  reg         gap_pending;
  wire [3:0]  release_entry;
  wire [7:0]  release_slot;
  wire [255:0] ready;
  wire        window_end;
  wire        candidate;
  wire        candidate_ready;
  wire        candidate_dead;
  wire        affordable;

  genvar e;
  generate
    for (e = 0; e < 16; e = e + 1) begin : g_ready
      assign ready[16*e +: 16] = good[16*e +: 16] | {4'd0, rebuilt[12*e +: 12]};
    end
  endgenerate

  assign release_entry   = release_block[3:0];
  assign release_slot    = {release_entry, release_index};
  assign window_end      = (release_entry == base[3:0]) && (release_block[11:4] != base[11:4]);
  assign candidate       = base_valid && !window_end;
  assign candidate_ready = ready[release_slot];
  assign candidate_dead  = given_up[release_entry];
  assign affordable      = (credits >= 4'd4) && room;

  // Descriptor writes of rebuilt packets, lowest index first
  // The block number comes from the base, which cannot pass the block
  // before its rebuilt packets are released.
  reg  [11:0] rebuilt_left;
  reg  [3:0]  rebuilt_entry;
  wire [11:0] rebuilt_next;
  wire [3:0]  rebuilt_index;
  wire [11:0] rebuilt_block;

  assign rebuilt_next  = rebuilt_left & ~(rebuilt_left - 12'd1);
  assign rebuilt_index = lowest(rebuilt_left);
  assign rebuilt_block = {base[11:4] + {7'd0, (rebuilt_entry < base[3:0])}, rebuilt_entry};
  assign marks_idle    = (rebuilt_left == 12'd0);

  // Descriptor store ports
  reg         store_enable;
  wire        store_clk;
  wire        memory_clk;
  reg         store_write;
  reg  [7:0]  store_address;
  reg  [32:0] store_data;
  wire [33:0] store_read;

  // Sequencer decisions
  // The descriptor port goes to a possible arrival write first, so a
  // descriptor read always follows every write before it. One descriptor at
  // a time is read ahead of credits and held until they allow its release,
  // and the next read starts in the cycle it leaves. The decide stage may
  // release only while no descriptor is read or held, so released packets
  // keep their sequence.
  reg         fetch_wait;
  reg         fetch_ready;
  reg  [7:0]  wait_slot;
  reg  [7:0]  ready_slot;
  reg         wait_gap;
  reg         ready_gap;
  reg         held_valid;
  reg  [7:0]  held_slot;
  reg  [32:0] held_descriptor;
  reg         held_gap;
  wire        fetch_busy;
  wire        head_valid;
  wire [7:0]  head_slot;
  wire [32:0] head_descriptor;
  wire        head_gap;
  wire        send;
  wire        skip;
  wire        fetch;
  wire        fast_match;
  wire        fast_possible;
  wire        fast;
  wire        advance;

  assign fetch_busy      = fetch_wait || fetch_ready || held_valid;
  assign head_valid      = fetch_ready || held_valid;
  assign head_slot       = held_valid ? held_slot : ready_slot;
  assign head_descriptor = held_valid ? held_descriptor : store_read[32:0];
  assign head_gap        = held_valid ? held_gap : ready_gap;
  assign send            = head_valid && affordable;

  assign skip          = candidate && !candidate_ready && candidate_dead;
  assign fetch         = candidate && candidate_ready && (!fetch_busy || send) && !decide_good && marks_idle;
  assign fast_match    = base_valid ? (decide_header[15:0] == {release_index, release_block}) :
                                      (decide_header[15:12] == 4'd0);
  assign fast_possible = decide_good && fast_match;
  assign fast          = fast_possible && decide_accept && affordable && !fetch_busy;
  assign advance       = fast || fetch || skip;
  assign spend         = fast || send;

  assign recover_taken = recover_valid && !fast_possible && !send && room;
  assign issue         = fast || send || recover_taken;
  assign issue_entry   = fast ? decide_header[3:0] : send ? head_slot[7:4] : recover_slot[7:4];

  always @(posedge clk) begin
    if (base_set) begin
      release_block <= decide_header[11:0];
      release_index <= fast ? 4'd1 : 4'd0;
    end else if (advance) begin
      if (release_index == 4'd11) begin
        release_block <= release_block + 12'd1;
        release_index <= 4'd0;
      end else begin
        release_index <= release_index + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      gap_pending <= 1'b0;
    else if (skip)
      gap_pending <= 1'b1;
    else if (fast || fetch)
      gap_pending <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_wait  <= 1'b0;
      fetch_ready <= 1'b0;
    end else begin
      fetch_wait  <= fetch;
      fetch_ready <= fetch_wait;
    end
  end

  // Read staging
  // The store's port registers and the read stages load only around an
  // access.
  wfec_icg u_store_gate (
    .clk        (clk),
    .enable     (decide_good | !marks_idle | fetch | fetch_wait | fetch_ready | ~rst_n),
    .test_enable(test_mode),
    .gated_clk  (store_clk)
  );

  always @(posedge store_clk) begin
    wait_slot  <= release_slot;
    wait_gap   <= gap_pending;
    ready_slot <= wait_slot;
    ready_gap  <= wait_gap;
  end

  // Held descriptor
  always @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= head_valid && !send;
  end

  always @(posedge store_clk) begin
    if (fetch_ready) begin
      held_slot       <= ready_slot;
      held_descriptor <= store_read[32:0];
      held_gap        <= ready_gap;
    end
  end

  // Base block passed, with no read or command of it left
  wire base_staged;

  assign base_staged = (fetch_wait && (wait_slot[7:4] == base[3:0])) ||
                       (fetch_ready && (ready_slot[7:4] == base[3:0])) ||
                       (held_valid && (held_slot[7:4] == base[3:0]));

  assign base_released = (release_block != base) && !base_pending && !base_staged;

  // Descriptor store
  // Bit 32 is the rebuilt flag, and bit 33 is not used.
  always @(posedge clk) begin
    if (!rst_n)
      store_enable <= 1'b0;
    else
      store_enable <= decide_good ? decide_accept : (!marks_idle || fetch);
  end

  always @(posedge store_clk) begin
    if (decide_good) begin
      store_write   <= 1'b1;
      store_address <= {decide_header[3:0], decide_header[15:12]};
      store_data    <= {1'b0, decide_header};
    end else if (!marks_idle) begin
      store_write   <= 1'b1;
      store_address <= {rebuilt_entry, rebuilt_index};
      store_data    <= {1'b1, 16'h0000, rebuilt_index, rebuilt_block};
    end else begin
      store_write   <= 1'b0;
      store_address <= release_slot;
    end
  end

  // The store is clocked only for an access
  wfec_icg u_memory_gate (
    .clk        (clk),
    .enable     (store_enable | ~rst_n),
    .test_enable(test_mode),
    .gated_clk  (memory_clk)
  );

  wfec_sram_256x34 u_descriptors (
    .clk       (memory_clk),
    .enable    (store_enable),
    .write     (store_write),
    .address   (store_address),
    .write_data({1'b0, store_data}),
    .read_data (store_read)
  );

  always @(posedge clk) begin
    if (!rst_n)
      rebuilt_left <= 12'd0;
    else
      rebuilt_left <= ((decide_good || marks_idle) ? rebuilt_left : (rebuilt_left & ~rebuilt_next)) |
                      (mark_valid ? (12'd1 << mark_slot[3:0]) : 12'd0);
  end

  always @(posedge clk) begin
    if (mark_valid)
      rebuilt_entry <= mark_slot[7:4];
  end

  // Command and release ports
  // A command is issued only from a good arrival in the decide stage, a
  // descriptor at the head or a recovery command, and it completes later.
  wfec_icg u_command_gate (
    .clk        (clk),
    .enable     (decide_good | head_valid | recover_valid | completed | ~rst_n),
    .test_enable(test_mode),
    .gated_clk  (command_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      rel_valid <= 1'b0;
    end else begin
      cmd_valid <= fast || send || recover_taken;
      rel_valid <= fast || send;
    end
  end

  always @(posedge command_clk) begin
    if (fast) begin
      cmd_op     <= `WFEC_OP_RELEASE;
      cmd_slot   <= {decide_header[3:0], decide_header[15:12]};
      rel_header <= decide_header;
      rel_status <= {gap_pending, 1'b0};
    end else if (send) begin
      cmd_op     <= `WFEC_OP_RELEASE;
      cmd_slot   <= head_slot;
      rel_header <= head_descriptor[31:0];
      rel_status <= {head_gap, head_descriptor[32]};
    end else if (recover_taken) begin
      cmd_op    <= recover_op;
      cmd_slot  <= recover_slot;
      cmd_first <= recover_first;
      cmd_acc   <= recover_acc;
      cmd_coef  <= recover_coef;
    end
  end

  assign event_released = spend;
  assign event_lost     = skip;
  assign busy           = (pending_count != 3'd0) || (credits != 4'd12) || fetch_busy ||
                          !marks_idle || cmd_valid;

endmodule
