// Register port: four-phase handshake on reg_clk turned into one cfg_ access.
// The reg_clk side registers the request and the clk side synchronizes it,
// sends one cfg_ transfer, waits for sts_valid and raises its acknowledge,
// which comes back through a synchronizer as reg_ack. The reg_clk side drops
// its copy of the request as soon as it acknowledges, so the clk side sees
// each access as one pulse and never serves an access twice.
module wfec_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        core_rst_pin_n,
  input  wire        reg_clk,
  input  wire        reg_rst_n,

  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,

  output reg         cfg_valid,
  output reg         cfg_write,
  output reg  [15:0] cfg_addr,
  output reg  [31:0] cfg_wdata,
  input  wire        sts_valid,
  input  wire [31:0] sts_rdata,

  output wire        busy
);

  reg         request;
  wire        request_seen;
  reg         armed;
  reg         waiting;
  reg         answer;
  wire        answer_seen;
  wire        core_running;
  reg  [31:0] read_data;

  // reg_clk side
  wfec_sync u_sync_answer (
    .clk(reg_clk),
    .d  (answer),
    .q  (answer_seen)
  );

  // A request in flight when rst_n is asserted is withdrawn until the clk
  // side is out of reset, and then raised again to be served from the start.
  wfec_sync u_sync_core_reset (
    .clk(reg_clk),
    .d  (core_rst_pin_n),
    .q  (core_running)
  );

  // reg_ack stays high until the clk side's answer is seen low, so that the
  // answer to one access can never acknowledge the next.
  wire acknowledge = answer_seen && request && !reg_ack && core_running;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request <= reg_req && !reg_ack && core_running;
      if (acknowledge)
        reg_ack <= 1'b1;
      else if (!reg_req && !answer_seen)
        reg_ack <= 1'b0;
    end
  end

  always @(posedge reg_clk) begin
    if (acknowledge)
      reg_rdata <= read_data;
  end

  // clk side
  wfec_sync u_sync_request (
    .clk(clk),
    .d  (request),
    .q  (request_seen)
  );

  // After its reset the clk side serves no request until it has seen the
  // request low, because one still high may already have been acknowledged.
  wire start = armed && !waiting && !answer && request_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed     <= 1'b0;
      waiting   <= 1'b0;
      answer    <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= start;
      if (!request_seen)
        armed <= 1'b1;
      if (start)
        waiting <= 1'b1;
      else if (sts_valid)
        waiting <= 1'b0;
      if (waiting && sts_valid)
        answer <= 1'b1;
      else if (!request_seen)
        answer <= 1'b0;
    end
  end

  // Address and data are stable while the request is high
  always @(posedge clk) begin
    if (start) begin
      cfg_write <= reg_write;
      cfg_addr  <= reg_addr;
      cfg_wdata <= reg_wdata;
    end
  end

  always @(posedge clk) begin
    if (waiting && sts_valid)
      read_data <= sts_rdata;
  end

  assign busy = waiting || (armed && !answer && request_seen);

endmodule
