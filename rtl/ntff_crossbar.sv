// 8x8 crossbar and its output register, edge 0 of the update pipeline
module ntff_crossbar
  import ntff_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  issue,
  input  logic [8*SAMPLE_W-1:0] slot_sample,
  input  logic                  two,
  input  logic [8*3-1:0]        bank_slot,
  input  logic [FREQ_W-1:0]     freq,
  input  logic [INDEX_W-1:0]    index,
  input  logic [1:0]            step_cmd,

  output logic [7:0]            xb_valid,
  output logic [7:0]            xb_h,
  output logic [8*FREQ_W-1:0]   xb_freq,
  output logic [8*INDEX_W-1:0]  xb_index,
  output logic [8*SAMPLE_W-1:0] xb_sample,
  output logic [1:0]            xb_step_cmd
);

  // bank slices
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [2:0] slot;
    logic       valid;

    assign slot = bank_slot[3*b +: 3];
    assign valid = issue & (!slot[2] | two);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        xb_valid[b] <= 1'b0;
        xb_h[b] <= 1'b0;
        xb_freq[FREQ_W*b +: FREQ_W] <= '0;
        xb_index[INDEX_W*b +: INDEX_W] <= '0;
        xb_sample[SAMPLE_W*b +: SAMPLE_W] <= '0;
      end else begin
        xb_valid[b] <= valid;
        if (valid) begin
          xb_h[b] <= slot[1];
          xb_freq[FREQ_W*b +: FREQ_W] <= freq;
          xb_index[INDEX_W*b +: INDEX_W] <= index;
          xb_sample[SAMPLE_W*b +: SAMPLE_W] <= slot_sample[SAMPLE_W*slot +: SAMPLE_W];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xb_step_cmd <= STEP_NONE;
    end else begin
      xb_step_cmd <= step_cmd;
    end
  end

endmodule
