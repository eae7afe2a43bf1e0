// Retransmission request queue between control and the rr_ port
module wfec_rr_stage (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  input  wire        req_valid,
  input  wire [27:0] req_data,
  output reg         req_ready,

  output wire        rr_valid,
  input  wire        rr_ready,
  output wire [63:0] rr_data
);

  // Control's request
  reg        request_in;
  reg [27:0] request;

  always @(posedge clk) begin
    if (!rst_n)
      request_in <= 1'b0;
    else
      request_in <= req_valid;
  end

  wire request_clk;

  wfec_icg u_gate_request (
    .clk        (clk),
    .enable     (req_valid || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (request_clk)
  );

  always @(posedge request_clk) begin
    request <= req_data;
  end

  // Four entries, filled from entry 0, which is the head
  reg  [3:0]   used;
  reg  [111:0] queue;

  // Both outcomes of rr_ready are prepared from registers, so that the late
  // input only selects between them
  wire       taken        = used[0] && rr_ready;
  wire [3:0] place_taken  = used & ~{1'b0, used[3:1]};
  wire [3:0] place_kept   = ~used & {used[2:0], 1'b1};
  wire [3:0] used_taken   = {1'b0, used[3:1]} | (place_taken & {4{request_in}});
  wire [3:0] used_kept    = used | (place_kept & {4{request_in}});
  wire [3:0] place        = taken ? place_taken : place_kept;
  wire [3:0] used_next    = taken ? used_taken : used_kept;
  wire       ready_taken  = !used_taken[1] && !(used_taken[0] && req_valid);
  wire       ready_kept   = !used_kept[1] && !(used_kept[0] && req_valid);

  // The queue's clock runs while a request comes in or an entry is used.
  // Its gate leaves rr_ready out, because that input arrives late.
  wire queue_clk;

  wfec_icg u_gate_queue (
    .clk        (clk),
    .enable     (request_in || used[0] || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (queue_clk)
  );

  integer i;

  always @(posedge queue_clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      if (request_in && place[i])
        queue[28*i +: 28] <= request;
      else if (taken && (i < 3))
        queue[28*i +: 28] <= queue[28*(i+1) +: 28];
    end
  end

  // Ready while at most one entry is used, counting the request on its way in
  always @(posedge clk) begin
    if (!rst_n) begin
      used      <= 4'b0;
      req_ready <= 1'b0;
    end else begin
      used      <= used_next;
      req_ready <= taken ? ready_taken : ready_kept;
    end
  end

  assign rr_valid = used[0];
  assign rr_data  = {32'b0, queue[27:12], 4'b0, queue[11:0]};

endmodule
