// Link registers for the outer partition, one in each direction
module ntff_feedthrough
  import ntff_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // inner edge
  input  logic [1:0]             ft_upd_valid,
  input  logic [1:0]             ft_upd_h,
  input  logic [2*FREQ_W-1:0]    ft_upd_freq,
  input  logic [2*INDEX_W-1:0]   ft_upd_index,
  input  logic [2*SAMPLE_W-1:0]  ft_upd_sample,
  input  logic [1:0]             ft_step_cmd,
  input  logic [1:0]             ft_rdq_valid,
  input  logic [1:0]             ft_rdq_clear,
  input  logic [1:0]             ft_rdq_silent,
  input  logic [2*INDEX_W-1:0]   ft_rdq_index,
  input  logic                   ft_cfg_valid,
  input  logic [6:0]             ft_cfg_addr,
  input  logic [PHASOR_W-1:0]    ft_cfg_data,
  input  logic [4:0]             ft_scale,
  input  logic                   ft_bist_start,
  output logic [1:0]             ft_rsp_valid,
  output logic [4*SUM_W-1:0]     ft_rsp_data,
  output logic [1:0]             ft_ovf,
  output logic                   ft_bist_done,
  output logic                   ft_bist_fail,

  // outer edge
  output logic [1:0]             far_upd_valid,
  output logic [1:0]             far_upd_h,
  output logic [2*FREQ_W-1:0]    far_upd_freq,
  output logic [2*INDEX_W-1:0]   far_upd_index,
  output logic [2*SAMPLE_W-1:0]  far_upd_sample,
  output logic [1:0]             far_step_cmd,
  output logic [1:0]             far_rdq_valid,
  output logic [1:0]             far_rdq_clear,
  output logic [1:0]             far_rdq_silent,
  output logic [2*INDEX_W-1:0]   far_rdq_index,
  output logic                   far_cfg_valid,
  output logic [6:0]             far_cfg_addr,
  output logic [PHASOR_W-1:0]    far_cfg_data,
  output logic [4:0]             far_scale,
  output logic                   far_bist_start,
  input  logic [1:0]             far_rsp_valid,
  input  logic [4*SUM_W-1:0]     far_rsp_data,
  input  logic [1:0]             far_ovf,
  input  logic                   far_bist_done,
  input  logic                   far_bist_fail
);

  // outward
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_upd_valid <= '0;
      far_upd_h <= '0;
      far_upd_freq <= '0;
      far_upd_index <= '0;
      far_upd_sample <= '0;
      far_step_cmd <= '0;
      far_rdq_valid <= '0;
      far_rdq_clear <= '0;
      far_rdq_silent <= '0;
      far_rdq_index <= '0;
      far_cfg_valid <= 1'b0;
      far_cfg_addr <= '0;
      far_cfg_data <= '0;
      far_scale <= '0;
      far_bist_start <= 1'b0;
    end else begin
      far_upd_valid <= ft_upd_valid;
      far_upd_h <= ft_upd_h;
      far_upd_freq <= ft_upd_freq;
      far_upd_index <= ft_upd_index;
      far_upd_sample <= ft_upd_sample;
      far_step_cmd <= ft_step_cmd;
      far_rdq_valid <= ft_rdq_valid;
      far_rdq_clear <= ft_rdq_clear;
      far_rdq_silent <= ft_rdq_silent;
      far_rdq_index <= ft_rdq_index;
      far_cfg_valid <= ft_cfg_valid;
      far_cfg_addr <= ft_cfg_addr;
      far_cfg_data <= ft_cfg_data;
      far_scale <= ft_scale;
      far_bist_start <= ft_bist_start;
    end
  end

  // inward
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ft_rsp_valid <= '0;
      ft_rsp_data <= '0;
      ft_ovf <= '0;
      ft_bist_done <= 1'b0;
      ft_bist_fail <= 1'b0;
    end else begin
      ft_rsp_valid <= far_rsp_valid;
      ft_rsp_data <= far_rsp_data;
      ft_ovf <= far_ovf;
      ft_bist_done <= far_bist_done;
      ft_bist_fail <= far_bist_fail;
    end
  end

endmodule
