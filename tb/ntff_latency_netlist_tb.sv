`timescale 1ns/1ps

// Update latency at every bank of the final netlists, from the crossbar output register to the SRAM port B write
module ntff_latency_netlist_tb;
  import ntff_pkg::*;

  localparam int BANKS_PROBED = 8;
  localparam int WINDOW = 32;

  ntff_tb u_bench ();

  logic [BANKS_PROBED-1:0] issue;
  logic [BANKS_PROBED-1:0] write;

  // Q of each crossbar output register and port B write enable of each bank's real-part SRAM,
  // by their instance names in the netlists
  `include "ntff_latency_probes.svh"

  // Both are sampled just before each edge. An issue seen there was captured at the previous
  // edge, and a write enable seen there is latched at the coming one, hence the extra cycle.
  logic [BANKS_PROBED-1:0] issue_history[WINDOW];
  int issues[BANKS_PROBED];
  int matched[BANKS_PROBED][WINDOW];

  initial begin
    for (int b = 0; b < BANKS_PROBED; b++) begin
      issues[b] = 0;
      for (int d = 0; d < WINDOW; d++)
        matched[b][d] = 0;
    end
    for (int d = 0; d < WINDOW; d++)
      issue_history[d] = '0;
  end

  always @(u_bench.clk_pre) begin
    if (u_bench.rst_n && !u_bench.mbist_en) begin
      for (int d = WINDOW - 1; d > 0; d--)
        issue_history[d] = issue_history[d - 1];
      issue_history[0] = issue;
      for (int b = 0; b < BANKS_PROBED; b++) begin
        if (issue[b])
          issues[b]++;
        for (int d = 1; d < WINDOW; d++)
          if (issue_history[d][b] && write[b])
            matched[b][d]++;
      end
    end
  end

  // The latency is the one distance at which every update issued to the bank is written.
  final begin
    int failures;
    int latency;
    int candidates;
    failures = 0;
    for (int b = 0; b < BANKS_PROBED; b++) begin
      latency = -1;
      candidates = 0;
      for (int d = 1; d < WINDOW; d++)
        if (issues[b] > 0 && matched[b][d] == issues[b]) begin
          if (latency < 0)
            latency = d + 1;
          candidates++;
        end
      $display("bank %0d: %0d updates, %0d distances at which all were written", b, issues[b], candidates);
      $display("latency bank %0d: %0d cycles", b, latency);
      if (latency != UPDATE_LATENCY || candidates != 1)
        failures++;
    end
    if (failures == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL: %0d banks", failures);
  end

endmodule
