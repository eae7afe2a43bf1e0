`include "wfec_defs.vh"

// Registers and counters behind the register port
module wfec_ctrl_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire         cfg_valid,
  input  wire         cfg_write,
  input  wire [15:0]  cfg_addr,
  input  wire [31:0]  cfg_wdata,
  output reg          sts_valid,
  output reg  [31:0]  sts_rdata,

  input  wire         base_valid,
  input  wire [11:0]  base,
  input  wire         lockstep_error,

  input  wire         event_good,
  input  wire         event_crc,
  input  wire         event_frame,
  input  wire         event_dropped,
  input  wire         event_rebuilt,
  input  wire         event_lost,
  input  wire         event_sent,
  input  wire [1:0]   event_discarded,
  input  wire         event_released,
  input  wire         event_retired,

  output reg  [7:0]   end_timeout,
  output reg  [9:0]   retx_timeout,
  output wire         busy
);

  localparam COUNTERS = 10;

  // STATUS[31:28]: the layout revision (0 in releases 1.1 to 1.4, 1 in
  // release 1.5, 2 from release 1.6)
  localparam [3:0] LAYOUT_REVISION = 4'd2;

  // Access registers
  reg        access_valid;
  reg        access_write;
  reg [15:0] access_addr;
  reg [31:0] access_data;

  always @(posedge clk) begin
    if (!rst_n)
      access_valid <= 1'b0;
    else
      access_valid <= cfg_valid;
  end

  always @(posedge clk) begin
    access_write <= cfg_write;
    access_addr  <= cfg_addr;
    access_data  <= cfg_wdata;
  end

  // Timer settings, clamped on write
  wire write_end;
  wire write_retx;
  wire access_clk;

  assign write_end  = access_valid && access_write && (access_addr == 16'h0008);
  assign write_retx = access_valid && access_write && (access_addr == 16'h000c);

  // COUNTER_CLEAR: a write with bit 0 set clears every counter at
  // the edge that takes the write, in place of that edge's counted events
  wire write_clear;

  assign write_clear = access_valid && access_write && (access_addr == 16'h0038) && access_data[0];

  // Settings and read data change only behind an access
  wfec_icg u_access_gate (
    .clk        (clk),
    .enable     (access_valid | ~rst_n),
    .test_enable(test_mode),
    .gated_clk  (access_clk)
  );

  always @(posedge access_clk) begin
    if (!rst_n) begin
      end_timeout  <= 8'd128;
      retx_timeout <= 10'd512;
    end else begin
      if (write_end) begin
        if (access_data < 32'd16)
          end_timeout <= 8'd16;
        else if (access_data > 32'd255)
          end_timeout <= 8'd255;
        else
          end_timeout <= access_data[7:0];
      end

      if (write_retx) begin
        if (access_data < 32'd16)
          retx_timeout <= 10'd16;
        else if (access_data > 32'd640)
          retx_timeout <= 10'd640;
        else
          retx_timeout <= access_data[9:0];
      end
    end
  end

  // Counters
  // Events are registered first to keep the counters' carry chains off the
  // paths that decide them. Order follows the register map from 0x0010.
  reg  [2*COUNTERS-1:0] step;
  wire [32*COUNTERS-1:0] counts;
  wire                   traffic_clk;
  wire                   event_clk;

  always @(posedge clk) begin
    if (!rst_n)
      step <= {2*COUNTERS{1'b0}};
    else
      step <= {1'b0, event_retired,
               1'b0, event_released,
               event_discarded,
               1'b0, event_sent,
               1'b0, event_lost,
               1'b0, event_rebuilt,
               1'b0, event_dropped,
               1'b0, event_frame,
               1'b0, event_crc,
               1'b0, event_good};
  end

  // Good arrivals and releases count in most busy cycles, the other events
  // seldom, so each kind of counter shares one gate
  wfec_icg u_traffic_gate (
    .clk        (clk),
    .enable     ((|step[1:0]) | (|step[17:16]) | write_clear | ~rst_n),
    .test_enable(test_mode),
    .gated_clk  (traffic_clk)
  );

  wfec_icg u_event_gate (
    .clk        (clk),
    .enable     ((|step[15:2]) | (|step[19:18]) | write_clear | ~rst_n),
    .test_enable(test_mode),
    .gated_clk  (event_clk)
  );

  genvar c;
  generate
    for (c = 0; c < COUNTERS; c = c + 1) begin : g_counter
      reg [31:0] value;
      wire       counter_clk;

      if ((c == 0) || (c == 8)) begin : g_traffic
        assign counter_clk = traffic_clk;
      end else begin : g_event
        assign counter_clk = event_clk;
      end

      always @(posedge counter_clk) begin
        if (!rst_n || write_clear)
          value <= 32'd0;
        else
          value <= value + {30'd0, step[2*c +: 2]};
      end

      assign counts[32*c +: 32] = value;
    end
  endgenerate

  // CRC error flag: set by the event that CRC_ERRORS counts and
  // cleared with the counters, on the same gated clock
  reg crc_error;

  always @(posedge event_clk) begin
    if (!rst_n || write_clear)
      crc_error <= 1'b0;
    else if (step[2])
      crc_error <= 1'b1;
  end

  // Read data
  reg [31:0] read_value;

  always @(*) begin
    case (access_addr)
      16'h0000: read_value = 32'h57464543;
      16'h0004: read_value = {LAYOUT_REVISION, base, 13'd0, crc_error, lockstep_error, base_valid};
      16'h0008: read_value = {24'd0, end_timeout};
      16'h000c: read_value = {22'd0, retx_timeout};
      16'h0010: read_value = counts[32*0 +: 32];
      16'h0014: read_value = counts[32*1 +: 32];
      16'h0018: read_value = counts[32*2 +: 32];
      16'h001c: read_value = counts[32*3 +: 32];
      16'h0020: read_value = counts[32*4 +: 32];
      16'h0024: read_value = counts[32*5 +: 32];
      16'h0028: read_value = counts[32*6 +: 32];
      16'h002c: read_value = counts[32*7 +: 32];
      16'h0030: read_value = counts[32*8 +: 32];
      16'h0034: read_value = counts[32*9 +: 32];
      default:  read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n)
      sts_valid <= 1'b0;
    else
      sts_valid <= access_valid;
  end

  always @(posedge access_clk) begin
    if (access_valid)
      sts_rdata <= access_write ? 32'd0 : read_value;
  end

  assign busy = access_valid || sts_valid;

endmodule
