`include "wfec_defs.vh"

// Egress buffer: merges the slices' quarter beats and drives eg_*.
// Each beat from the slices goes into the next entry, and the oldest entry
// moves to the output register whenever that is empty or being taken. The
// output register is the twelfth place, so the buffer holds every credit that
// control can spend. Header and status words go in on the way out.
module wfec_egress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire         egr_valid,
  input  wire [1:0]   egr_beat,
  input  wire [767:0] egr_data,

  input  wire         rel_valid,
  input  wire [31:0]  rel_header,
  input  wire [1:0]   rel_status,

  output reg          eg_valid,
  input  wire         eg_ready,
  output reg          eg_sop,
  output reg          eg_eop,
  output wire [767:0] eg_data,

  output reg          crd_valid,
  output wire         busy
);

  localparam ENTRIES  = `WFEC_EG_CREDITS - 1;
  localparam RELEASES = `WFEC_EG_CREDITS / 4;

  // Pointers and entry flags
  reg [ENTRIES-1:0] write_select;
  reg [ENTRIES-1:0] read_select;
  reg [ENTRIES-1:0] full;

  wire load = (full != {ENTRIES{1'b0}}) && (!eg_valid || eg_ready);

  always @(posedge clk) begin
    if (!rst_n) begin
      write_select <= {{(ENTRIES-1){1'b0}}, 1'b1};
      read_select  <= {{(ENTRIES-1){1'b0}}, 1'b1};
      full         <= {ENTRIES{1'b0}};
    end else begin
      if (egr_valid)
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      if (load)
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      full <= (full & ~(read_select & {ENTRIES{load}})) | (write_select & {ENTRIES{egr_valid}});
    end
  end

  // Entries, each behind its own clock gate
  wire [768*ENTRIES-1:0] entry_data;
  wire [2*ENTRIES-1:0]   entry_beat;

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      wire        entry_clk;
      reg [767:0] data_q;
      reg [1:0]   beat_q;

      wfec_icg u_gate_entry (
        .clk        (clk),
        .enable     ((egr_valid && write_select[e]) || !rst_n),
        .test_enable(test_mode),
        .gated_clk  (entry_clk)
      );

      always @(posedge entry_clk) begin
        data_q <= egr_data;
        beat_q <= egr_beat;
      end

      assign entry_data[768*e+767:768*e] = data_q;
      assign entry_beat[2*e+1:2*e]       = beat_q;
    end
  endgenerate

  // Oldest entry
  reg [767:0] head_data;
  reg [1:0]   head_beat;
  integer i;

  always @(*) begin
    head_data = 768'b0;
    head_beat = 2'b0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      head_data = head_data | (entry_data[768*i +: 768] & {768{read_select[i]}});
      head_beat = head_beat | (entry_beat[2*i +: 2] & {2{read_select[i]}});
    end
  end

  // Header and status queue, one entry per release in flight
  reg        release_in;
  reg [31:0] release_header;
  reg [1:0]  release_status;

  always @(posedge clk) begin
    if (!rst_n)
      release_in <= 1'b0;
    else
      release_in <= rel_valid;
  end

  wire release_clk;

  wfec_icg u_gate_release (
    .clk        (clk),
    .enable     (rel_valid || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (release_clk)
  );

  always @(posedge release_clk) begin
    release_header <= rel_header;
    release_status <= rel_status;
  end

  // Entries are written in turn and read in turn, so that eg_ready only
  // moves the read pointer
  wire [34*RELEASES-1:0] queue;
  reg  [RELEASES-1:0]    queue_write;
  reg  [RELEASES-1:0]    queue_read;

  wire release_done = load && (head_beat == 2'd3);
  integer j;

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= {{(RELEASES-1){1'b0}}, 1'b1};
      queue_read  <= {{(RELEASES-1){1'b0}}, 1'b1};
    end else begin
      if (release_in)
        queue_write <= {queue_write[RELEASES-2:0], queue_write[RELEASES-1]};
      if (release_done)
        queue_read <= {queue_read[RELEASES-2:0], queue_read[RELEASES-1]};
    end
  end

  genvar r;
  generate
    for (r = 0; r < RELEASES; r = r + 1) begin : g_release
      wire        release_entry_clk;
      reg  [33:0] entry;

      wfec_icg u_gate_release_entry (
        .clk        (clk),
        .enable     ((release_in && queue_write[r]) || !rst_n),
        .test_enable(test_mode),
        .gated_clk  (release_entry_clk)
      );

      always @(posedge release_entry_clk) begin
        entry <= {release_status, release_header};
      end

      assign queue[34*r +: 34] = entry;
    end
  endgenerate

  reg [33:0] queue_head;

  always @(*) begin
    queue_head = 34'b0;
    for (j = 0; j < RELEASES; j = j + 1)
      queue_head = queue_head | (queue[34*j +: 34] & {34{queue_read[j]}});
  end

  wire [31:0] head_header = queue_head[31:0];
  wire [1:0]  head_status = queue_head[33:32];

  reg [767:0] out_data;

  always @(*) begin
    out_data = head_data;
    if (head_beat == 2'd0)
      out_data[31:0] = head_header;
    if (head_beat == 2'd3)
      out_data[767:736] = {30'b0, head_status};
  end

  // Output register, held complemented to drive the pins straight from the
  // inverted output of the library's flip-flops
  wire        output_clk;
  reg [767:0] output_n;

  wfec_icg u_gate_output (
    .clk        (clk),
    .enable     (load || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (output_clk)
  );

  always @(posedge output_clk) begin
    output_n <= ~out_data;
  end

  assign eg_data = ~output_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      eg_valid  <= 1'b0;
      eg_sop    <= 1'b0;
      eg_eop    <= 1'b0;
      crd_valid <= 1'b0;
    end else begin
      if (load) begin
        eg_valid <= 1'b1;
        eg_sop   <= (head_beat == 2'd0);
        eg_eop   <= (head_beat == 2'd3);
      end else if (eg_ready) begin
        eg_valid <= 1'b0;
      end
      crd_valid <= eg_valid && eg_ready;
    end
  end

  assign busy = (full != {ENTRIES{1'b0}}) || eg_valid || crd_valid;

endmodule
