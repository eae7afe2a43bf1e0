// Unit testbench for the solver and the coefficient generator
`include "wfec_defs.vh"

module tb_solver;

  localparam MAX_CASES = 2048;
  localparam BUDGET    = 40;
  localparam ACC       = `WFEC_ACC;

  reg clk;
  initial clk = 1'b0;
  always #1 clk = ~clk;

  reg          rst_n;
  reg          start;
  reg  [2:0]   count;
  reg  [15:0]  lost;
  reg  [7:0]   rows;
  wire         done;
  wire [127:0] inverse;
  reg  [1:0]   first_row;
  reg  [3:0]   packet;
  reg  [127:0] dirty;
  wire [8*ACC-1:0] coef;
  wire [8*ACC-1:0] coef_dirty;

  wfec_ctrl_solver u_solver (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .count   (count),
    .lost    (lost),
    .rows    (rows),
    .done    (done),
    .inverse (inverse)
  );

  wfec_ctrl_coef u_coef (
    .clk       (clk),
    .inverse   (inverse),
    .count     (count),
    .rows      (rows),
    .first_row (first_row),
    .packet    (packet),
    .coef      (coef)
  );

  // Same request against an inverse with junk outside count x count
  wfec_ctrl_coef u_coef_dirty (
    .clk       (clk),
    .inverse   (dirty),
    .count     (count),
    .rows      (rows),
    .first_row (first_row),
    .packet    (packet),
    .coef      (coef_dirty)
  );

  reg [155:0] cases [0:MAX_CASES-1];
  reg [31:0]  expected_coef [0:16*MAX_CASES-1];

  string cases_file;
  string coef_file;
  string dump_file;
  integer dump;
  integer errors = 0;
  integer total = 0;
  integer cycles;
  integer worst [1:4];
  integer n;
  integer request;
  integer a;
  integer r;
  integer i;
  integer asked_row;
  integer asked_packet;
  reg [127:0] expected;
  reg [127:0] outside;
  reg [7:0]   want;
  reg [7:0]   seen [0:63];
  reg [5:0]   pending [0:1];

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("MISMATCH case %0d (count %0d lost %04h rows %02h): %s", n, count, lost, rows, message);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases_file) || !$value$plusargs("coef=%s", coef_file)
        || !$value$plusargs("dump=%s", dump_file))
      $fatal(1, "need +cases= +coef= +dump=");
    $readmemh(cases_file, cases);
    $readmemh(coef_file, expected_coef);
    dump = $fopen(dump_file, "w");
    if (dump == 0)
      $fatal(1, "cannot write %s", dump_file);
    for (i = 1; i <= 4; i = i + 1)
      worst[i] = 0;

    // Reset clears the inverse and so the coefficients
    rst_n     = 1'b0;
    start     = 1'b0;
    count     = 3'd1;
    lost      = 16'd0;
    rows      = 8'd0;
    first_row = 2'd0;
    packet    = 4'd0;
    dirty     = 128'd0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (inverse !== 128'd0 || done !== 1'b0 || coef !== 0)
      fail("inverse, done or coef not cleared by reset");

    for (n = 0; n < MAX_CASES && cases[n][155:152] != 4'd0; n = n + 1) begin
      {count, lost, rows, expected} = {cases[n][154:152], cases[n][151:0]};
      total = total + 1;

      // Solve
      start = 1'b1;
      @(negedge clk);
      start  = 1'b0;
      cycles = 1;
      while (done !== 1'b1 && cycles <= BUDGET) begin
        @(negedge clk);
        cycles = cycles + 1;
      end
      if (done !== 1'b1)
        fail($sformatf("no done within %0d cycles", BUDGET));
      if (cycles > worst[count])
        worst[count] = cycles;
      if (inverse !== expected)
        fail($sformatf("inverse %032h, want %032h", inverse, expected));

      outside = 128'd0;
      for (r = 0; r < 4; r = r + 1)
        for (i = 0; i < 4; i = i + 1)
          if (r >= count || i >= count)
            outside[8*(4*r+i) +: 8] = 8'hff;
      dirty = inverse | ({$urandom, $urandom, $urandom, $urandom} & outside);

      // Every first row and packet, one request per cycle
      for (request = 0; request < 66; request = request + 1) begin
        if (request == 1 && done !== 1'b0)
          fail("done longer than one cycle");
        if (request >= 2) begin
          asked_row    = int'(pending[0][5:4]);
          asked_packet = int'(pending[0][3:0]);
          for (a = 0; a < ACC; a = a + 1) begin
            r    = asked_row + a;
            want = (r < 4) ? expected_coef[16*n + asked_packet][8*r +: 8] : 8'h00;
            if (coef[8*a +: 8] !== want)
              fail($sformatf("row %0d packet %0d acc %0d coef %02h, want %02h",
                             asked_row, asked_packet, a, coef[8*a +: 8], want));
            if (coef_dirty[8*a +: 8] !== want)
              fail($sformatf("junk outside: row %0d packet %0d acc %0d coef %02h, want %02h",
                             asked_row, asked_packet, a, coef_dirty[8*a +: 8], want));
          end
          seen[pending[0]] = coef[7:0];
        end
        pending[0] = pending[1];
        pending[1] = request[5:0];
        first_row  = request[5:4];
        packet     = request[3:0];
        @(negedge clk);
      end

      if (inverse !== expected || done !== 1'b0)
        fail("inverse not held after done");

      $fwrite(dump, "%0d %04h %02h %032h", count, lost, rows, inverse);
      for (i = 0; i < 64; i = i + 1)
        $fwrite(dump, " %02h", seen[i]);
      $fwrite(dump, "\n");
    end

    $fclose(dump);
    for (i = 1; i <= 4; i = i + 1)
      $display("solver: count %0d done after %0d cycles at most", i, worst[i]);
    $display("solver: %0d cases, %0d accumulators, %0d mismatches", total, ACC, errors);
    if (total == 0)
      $fatal(1, "no cases read");
    if (errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
