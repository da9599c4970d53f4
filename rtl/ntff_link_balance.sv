// Balance register between the top and an inner partition, matching its feedthrough register
module ntff_link_balance
  import ntff_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // towards the partition
  input  logic [1:0]             upd_valid_in,
  input  logic [1:0]             upd_h_in,
  input  logic [2*FREQ_W-1:0]    upd_freq_in,
  input  logic [2*INDEX_W-1:0]   upd_index_in,
  input  logic [2*SAMPLE_W-1:0]  upd_sample_in,
  input  logic [1:0]             step_cmd_in,
  input  logic [1:0]             rdq_valid_in,
  input  logic                   rdq_clear_in,
  input  logic                   rdq_silent_in,
  input  logic [INDEX_W-1:0]     rdq_index_in,
  input  logic                   cfg_valid_in,
  input  logic [6:0]             cfg_addr_in,
  input  logic [PHASOR_W-1:0]    cfg_data_in,
  input  logic [4:0]             scale_in,
  input  logic                   bist_start_in,
  output logic [1:0]             upd_valid,
  output logic [1:0]             upd_h,
  output logic [2*FREQ_W-1:0]    upd_freq,
  output logic [2*INDEX_W-1:0]   upd_index,
  output logic [2*SAMPLE_W-1:0]  upd_sample,
  output logic [1:0]             step_cmd,
  output logic [1:0]             rdq_valid,
  output logic [1:0]             rdq_clear,
  output logic [1:0]             rdq_silent,
  output logic [2*INDEX_W-1:0]   rdq_index,
  output logic                   cfg_valid,
  output logic [6:0]             cfg_addr,
  output logic [PHASOR_W-1:0]    cfg_data,
  output logic [4:0]             scale,
  output logic                   bist_start,

  // back from the partition
  input  logic [1:0]             rsp_valid_in,
  input  logic [4*SUM_W-1:0]     rsp_data_in,
  input  logic [1:0]             ovf_in,
  input  logic                   bist_done_in,
  input  logic                   bist_fail_in,
  output logic [1:0]             rsp_valid,
  output logic [4*SUM_W-1:0]     rsp_data,
  output logic [1:0]             ovf,
  output logic                   bist_done,
  output logic                   bist_fail
);

  // A readout goes to one bank, or in a clear sweep to every bank with one index, so the two
  // banks share one index register.
  logic [INDEX_W-1:0] rdq_index_q;
  logic               rdq_clear_q;
  logic               rdq_silent_q;

  assign rdq_clear = {2{rdq_clear_q}};
  assign rdq_silent = {2{rdq_silent_q}};
  assign rdq_index = {2{rdq_index_q}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= '0;
      upd_h <= '0;
      upd_freq <= '0;
      upd_index <= '0;
      upd_sample <= '0;
      step_cmd <= '0;
      rdq_valid <= '0;
      rdq_clear_q <= 1'b0;
      rdq_silent_q <= 1'b0;
      rdq_index_q <= '0;
      cfg_valid <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
      scale <= '0;
      bist_start <= 1'b0;
    end else begin
      upd_valid <= upd_valid_in;
      upd_h <= upd_h_in;
      upd_freq <= upd_freq_in;
      upd_index <= upd_index_in;
      upd_sample <= upd_sample_in;
      step_cmd <= step_cmd_in;
      rdq_valid <= rdq_valid_in;
      rdq_clear_q <= rdq_clear_in;
      rdq_silent_q <= rdq_silent_in;
      rdq_index_q <= rdq_index_in;
      cfg_valid <= cfg_valid_in;
      cfg_addr <= cfg_addr_in;
      cfg_data <= cfg_data_in;
      scale <= scale_in;
      bist_start <= bist_start_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= '0;
      rsp_data <= '0;
      ovf <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      rsp_valid <= rsp_valid_in;
      rsp_data <= rsp_data_in;
      ovf <= ovf_in;
      bist_done <= bist_done_in;
      bist_fail <= bist_fail_in;
    end
  end

endmodule
