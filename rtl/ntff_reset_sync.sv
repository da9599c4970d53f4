// Reset synchronizer: asynchronous assertion, release two clocks later
module ntff_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  ntff_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_n_in),
    .d    (1'b1),
    .q    (released)
  );

  // scan controls the reset directly in test mode
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
