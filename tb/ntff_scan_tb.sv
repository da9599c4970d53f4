// Scan shift through every chain of a layout netlist
`include "ntff_scan_plan.svh"

module ntff_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PERIOD = 40;
  localparam int WALK_CYCLES = LONGEST + 16;
  localparam int RANDOM_CYCLES = 2 * LONGEST + 64;
  localparam int TOTAL = WALK_CYCLES + RANDOM_CYCLES;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  ntff_scan_dut dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  bit          shifted [CHAINS][TOTAL];
  int          errors [CHAINS];
  int          compared [CHAINS];
  int          walk_out [CHAINS];
  logic [31:0] lfsr [CHAINS];
  int          cycle = 0;

  // Before the edge of cycle t, scan_out shows the bit shifted in at t - LENGTH, and the
  // reset state (zero) before that.
  function automatic bit expected(int chain, int at);
    int source = at - LENGTH[chain];
    return source < 0 ? 1'b0 : shifted[chain][source];
  endfunction

  task automatic shift(input logic [CHAINS-1:0] bits);
    @(negedge clk);
    for (int c = 0; c < CHAINS; c++) begin
      if (scan_out[c] !== expected(c, cycle)) begin
        if (errors[c] < 3)
          $display("chain %0d: cycle %0d scan_out %b, expected %b", c, cycle, scan_out[c], expected(c, cycle));
        errors[c]++;
      end
      compared[c]++;
      if (scan_out[c] === 1'b1 && walk_out[c] < 0 && cycle < WALK_CYCLES)
        walk_out[c] = cycle;
      shifted[c][cycle] = bits[c];
    end
    scan_in = bits;
    cycle++;
  endtask

  function automatic logic [31:0] advance(logic [31:0] value);
    return {value[30:0], 1'b0} ^ (value[31] ? 32'h04c1_1db7 : 32'h0);
  endfunction

  initial begin
    int failed;
    logic [CHAINS-1:0] bits;

    for (int c = 0; c < CHAINS; c++) begin
      walk_out[c] = -1;
      lfsr[c] = 32'h1234_5678 ^ (32'h9e37_79b9 * (c + 1));
    end

    // reset in test mode clears every flop
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // walking one
    for (int t = 0; t < WALK_CYCLES; t++)
      shift(t == 0 ? '1 : '0);

    // pseudo-random stream, longer than twice the longest chain
    for (int t = 0; t < RANDOM_CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        bits[c] = lfsr[c][0];
        lfsr[c] = advance(lfsr[c]);
      end
      shift(bits);
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (walk_out[c] != LENGTH[c])
        errors[c]++;
      $display("chain %2d  %-5s length %4d  walking one out after %5d cycles  %5d bits compared  %0d errors  %s",
               c, CLOCK[c], LENGTH[c], walk_out[c], compared[c], errors[c], errors[c] == 0 ? "ok" : "BROKEN");
      if (errors[c] != 0)
        failed++;
    end
    if (failed != 0)
      $fatal(1, "scan_sim: FAIL, %0d broken chains", failed);
    $display("scan_sim: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
