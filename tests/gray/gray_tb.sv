// ============================================================================
// gray_tb.sv : exhaustive check of the buffer pointer code
// ============================================================================

`timescale 1ns/1ps

module gray_tb;

  parameter int DEPTH = 8;

  localparam int STATES = 2 * DEPTH;
  localparam int WIDTH  = $clog2(STATES);

  logic                     clk;
  logic                     rst_n;
  logic                     inc;
  logic                     plain;
  logic [$clog2(DEPTH)-1:0] addr;
  logic [WIDTH-1:0]         rtl_code;
  logic [WIDTH-1:0]         plain_index;
  logic [WIDTH-1:0]         plain_code;
  logic [WIDTH-1:0]         code;
  logic [WIDTH-1:0]         seen [STATES+1];
  int                       errors;
  string                    kind;

  eb_ptr #(
    .DEPTH (DEPTH)
  ) dut (
    .clk   (clk),
    .rst_n (rst_n),
    .inc   (inc),
    .addr  (addr),
    .code  (rtl_code)
  );

  // plain reflected counter of the same length, the known bad case
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plain_index <= '0;
    end else if (inc) begin
      plain_index <= (plain_index == WIDTH'(STATES - 1)) ? '0 : plain_index + 1'b1;
    end
  end

  assign plain_code = plain_index ^ (plain_index >> 1);
  assign code       = plain ? plain_code : rtl_code;

  always #5 clk = !clk;

  function automatic int ones(input logic [WIDTH-1:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      count += value[bit_index];
    end
    return count;
  endfunction

  initial begin
    clk    = 1'b0;
    rst_n  = 1'b0;
    inc    = 1'b0;
    errors = 0;
    plain  = 1'b0;
`ifdef PLAIN
    plain = 1'b1;
`endif
    if ($test$plusargs("plain")) begin
      plain = 1'b1;
    end
    kind = plain ? "plain counter" : "eb_ptr";

    // reset, then one idle cycle
    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (code !== '0) begin
      $display("ERROR depth %0d: reset code %b, sync_2ff resets to zero", DEPTH, code);
      errors++;
    end
    seen[0] = code;

    // walk the whole cycle and one step past the wrap
    for (int step = 1; step <= STATES; step++) begin
      inc = 1'b1;
      @(posedge clk);
      #1;
      inc = 1'b0;
      seen[step] = code;
      if (!plain && (addr !== $clog2(DEPTH)'(step % DEPTH))) begin
        $display("ERROR depth %0d: step %0d addresses entry %0d", DEPTH, step, addr);
        errors++;
      end
      @(posedge clk);
      #1;
      if (code !== seen[step]) begin
        $display("ERROR depth %0d: code moved without inc after step %0d", DEPTH, step);
        errors++;
      end
    end

    // one bit per step, wrap included
    for (int step = 1; step <= STATES; step++) begin
      if (ones(seen[step] ^ seen[step-1]) != 1) begin
        $display("ERROR depth %0d: step %0d%s changes %0d bits (%b to %b)", DEPTH, step,
                 (step == STATES) ? " (wrap)" : "", ones(seen[step] ^ seen[step-1]), seen[step-1], seen[step]);
        errors++;
      end
    end

    // closed cycle of distinct codes
    if (seen[STATES] !== seen[0]) begin
      $display("ERROR depth %0d: sequence does not return to its first code", DEPTH);
      errors++;
    end
    for (int first = 0; first < STATES; first++) begin
      for (int second = first + 1; second < STATES; second++) begin
        if (seen[first] === seen[second]) begin
          $display("ERROR depth %0d: steps %0d and %0d share code %b", DEPTH, first, second, seen[first]);
          errors++;
        end
      end
    end

    if (errors == 0) begin
      $display("GRAY PASS depth %0d (%s, %0d codes of %0d bits)", DEPTH, kind, STATES, WIDTH);
      $finish;
    end else begin
      $display("GRAY FAIL depth %0d (%s): %0d errors", DEPTH, kind, errors);
      $fatal(1);
    end
  end

endmodule
