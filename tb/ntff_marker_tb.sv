`timescale 1ns/1ps

// Step marker spacing at the step_cmd input of every partition
module ntff_marker_tb;
  import ntff_pkg::*;

  localparam int PARTS = 4;

  ntff_tb u_bench ();

  logic [1:0] step_cmd[PARTS];

  assign step_cmd[0] = u_bench.dut.u_part0.step_cmd;
  assign step_cmd[1] = u_bench.dut.u_part1.step_cmd;
  assign step_cmd[2] = u_bench.dut.u_part2.step_cmd;
  assign step_cmd[3] = u_bench.dut.u_part3.step_cmd;

  longint last_marker[PARTS];
  int markers[PARTS];
  int closest[PARTS];

  initial
    for (int p = 0; p < PARTS; p++) begin
      last_marker[p] = -1;
      markers[p] = 0;
      closest[p] = 1 << 30;
    end

  // A core reset empties the phasor units, so the spacing counts again from the first marker.
  always @(u_bench.clk_pre) begin
    for (int p = 0; p < PARTS; p++) begin
      if (!u_bench.rst_n)
        last_marker[p] = -1;
      else if (step_cmd[p] !== 2'b00) begin
        if (last_marker[p] >= 0) begin
          if (int'(u_bench.cycle - last_marker[p]) < closest[p])
            closest[p] = int'(u_bench.cycle - last_marker[p]);
          if (u_bench.cycle - last_marker[p] < ROTATE_CYCLES)
            u_bench.fail($sformatf("step_cmd %b at u_part%0d %0d cycles after the previous marker, at least %0d expected",
                                   step_cmd[p], p, u_bench.cycle - last_marker[p], ROTATE_CYCLES));
        end
        last_marker[p] = u_bench.cycle;
        markers[p]++;
      end
    end
  end

  final begin
    int failures;
    failures = 0;
    for (int p = 0; p < PARTS; p++) begin
      $display("markers u_part%0d: %0d, closest %0d cycles apart (ROTATE_CYCLES %0d)", p, markers[p], closest[p],
               ROTATE_CYCLES);
      if (markers[p] < 2 || closest[p] < ROTATE_CYCLES)
        failures++;
    end
    if (failures == 0 && u_bench.errors == 0)
      $display("MARKERS PASS");
    else
      $display("MARKERS FAIL: %0d partitions, %0d bench errors", failures, u_bench.errors);
  end

endmodule
