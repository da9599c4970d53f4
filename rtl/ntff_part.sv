// Partition: two banks with their lanes, the phasor unit, memory BIST and the
// feedthrough registers for the outer partition's links.
module ntff_part
  import ntff_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic                     mbist_en,
  input  logic [PART_CHAINS-1:0]   scan_in,
  output logic [PART_CHAINS-1:0]   scan_out,
  input  logic [PART_CHAINS-1:0]   ft_scan_in,
  output logic [PART_CHAINS-1:0]   ft_scan_out,
  input  logic [PART_CHAINS-1:0]   ret_scan_in,
  output logic [PART_CHAINS-1:0]   ret_scan_out,

  // own links
  input  logic [1:0]               upd_valid,
  input  logic [1:0]               upd_h,
  input  logic [2*FREQ_W-1:0]      upd_freq,
  input  logic [2*INDEX_W-1:0]     upd_index,
  input  logic [2*SAMPLE_W-1:0]    upd_sample,
  input  logic [1:0]               step_cmd,
  input  logic [1:0]               rdq_valid,
  input  logic [1:0]               rdq_clear,
  input  logic [1:0]               rdq_silent,
  input  logic [2*INDEX_W-1:0]     rdq_index,
  input  logic                     cfg_valid,
  input  logic [6:0]               cfg_addr,
  input  logic [PHASOR_W-1:0]      cfg_data,
  input  logic [4:0]               scale,
  input  logic                     bist_start,
  output logic [1:0]               rsp_valid,
  output logic [4*SUM_W-1:0]       rsp_data,
  output logic [1:0]               ovf,
  output logic                     bist_done,
  output logic                     bist_fail,

  // outer partition's links, inner edge
  input  logic [1:0]               ft_upd_valid,
  input  logic [1:0]               ft_upd_h,
  input  logic [2*FREQ_W-1:0]      ft_upd_freq,
  input  logic [2*INDEX_W-1:0]     ft_upd_index,
  input  logic [2*SAMPLE_W-1:0]    ft_upd_sample,
  input  logic [1:0]               ft_step_cmd,
  input  logic [1:0]               ft_rdq_valid,
  input  logic [1:0]               ft_rdq_clear,
  input  logic [1:0]               ft_rdq_silent,
  input  logic [2*INDEX_W-1:0]     ft_rdq_index,
  input  logic                     ft_cfg_valid,
  input  logic [6:0]               ft_cfg_addr,
  input  logic [PHASOR_W-1:0]      ft_cfg_data,
  input  logic [4:0]               ft_scale,
  input  logic                     ft_bist_start,
  output logic [1:0]               ft_rsp_valid,
  output logic [4*SUM_W-1:0]       ft_rsp_data,
  output logic [1:0]               ft_ovf,
  output logic                     ft_bist_done,
  output logic                     ft_bist_fail,

  // outer partition's links, outer edge
  output logic [1:0]               far_upd_valid,
  output logic [1:0]               far_upd_h,
  output logic [2*FREQ_W-1:0]      far_upd_freq,
  output logic [2*INDEX_W-1:0]     far_upd_index,
  output logic [2*SAMPLE_W-1:0]    far_upd_sample,
  output logic [1:0]               far_step_cmd,
  output logic [1:0]               far_rdq_valid,
  output logic [1:0]               far_rdq_clear,
  output logic [1:0]               far_rdq_silent,
  output logic [2*INDEX_W-1:0]     far_rdq_index,
  output logic                     far_cfg_valid,
  output logic [6:0]               far_cfg_addr,
  output logic [PHASOR_W-1:0]      far_cfg_data,
  output logic [4:0]               far_scale,
  output logic                     far_bist_start,
  input  logic [1:0]               far_rsp_valid,
  input  logic [4*SUM_W-1:0]       far_rsp_data,
  input  logic [1:0]               far_ovf,
  input  logic                     far_bist_done,
  input  logic                     far_bist_fail
);


  // reset
  logic reset_n;

  ntff_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(reset_n)
  );

  // Scan chains are stitched by the flow. The outer partition's chains pass through here
  // on plain wires, out over ft_scan_out and back over ret_scan_in.
  assign scan_out = '0;
  assign ft_scan_out = ft_scan_in;
  assign ret_scan_out = ret_scan_in;

  // input registers
  logic [1:0]            in_upd_valid;
  logic [1:0]            in_upd_h;
  logic [2*FREQ_W-1:0]   in_upd_freq;
  logic [2*INDEX_W-1:0]  in_upd_index;
  logic [2*SAMPLE_W-1:0] in_upd_sample;
  logic [1:0]            in_step_cmd;
  logic                  in_cfg_valid;
  logic [6:0]            in_cfg_addr;
  logic [PHASOR_W-1:0]   in_cfg_data;
  logic [4:0]            in_scale;
  logic                  in_bist_start;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_upd_valid <= '0;
      in_upd_h <= '0;
      in_upd_freq <= '0;
      in_upd_index <= '0;
      in_upd_sample <= '0;
      in_step_cmd <= '0;
      in_cfg_valid <= 1'b0;
      in_cfg_addr <= '0;
      in_cfg_data <= '0;
      in_scale <= '0;
      in_bist_start <= 1'b0;
    end else begin
      in_upd_valid <= upd_valid;
      in_upd_h <= upd_h;
      in_upd_freq <= upd_freq;
      in_upd_index <= upd_index;
      in_upd_sample <= upd_sample;
      in_step_cmd <= step_cmd;
      in_cfg_valid <= cfg_valid;
      in_cfg_addr <= cfg_addr;
      in_cfg_data <= cfg_data;
      in_scale <= scale;
      in_bist_start <= bist_start;
    end
  end

  // phasor unit
  logic [2*PHASOR_W-1:0] phasor_re;
  logic [2*PHASOR_W-1:0] phasor_im;

  ntff_phasor u_phasor (
    .clk      (clk),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .cfg_valid(in_cfg_valid),
    .cfg_addr (in_cfg_addr),
    .cfg_data (in_cfg_data),
    .step_cmd (in_step_cmd),
    .read_freq(in_upd_freq),
    .read_h   (in_upd_h),
    .read_re  (phasor_re),
    .read_im  (phasor_im)
  );

  // memory BIST
  logic         march_done;
  logic         march_fail;
  logic         bist_read_en;
  logic [9:0]   bist_read_addr;
  logic         bist_write_en;
  logic [9:0]   bist_write_addr;
  logic [31:0]  bist_write_data;
  logic [127:0] bist_read_data;

  ntff_march #(
    .DEPTH(1024),
    .COUNT(4)
  ) u_march (
    .clk            (clk),
    .rst_n          (reset_n),
    .start          (in_bist_start && mbist_en),
    .done           (march_done),
    .fail           (march_fail),
    .bist_read_en   (bist_read_en),
    .bist_read_addr (bist_read_addr),
    .bist_write_en  (bist_write_en),
    .bist_write_addr(bist_write_addr),
    .bist_write_data(bist_write_data),
    .read_data      (bist_read_data)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= march_done && mbist_en;
      bist_fail <= march_done && march_fail && mbist_en;
    end
  end

  // banks: local 0 on the outer half, local 1 on the inner half
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic               read_en;
    logic [INDEX_W-1:0] read_addr;
    logic [SUM_W-1:0]   read_re;
    logic [SUM_W-1:0]   read_im;
    logic               write_en;
    logic [INDEX_W-1:0] write_addr;
    logic [SUM_W-1:0]   write_re;
    logic [SUM_W-1:0]   write_im;

    ntff_lane u_lane (
      .clk            (clk),
      .rst_n          (reset_n),
      .bist_mode      (mbist_en),
      .scale          (in_scale),
      .upd_valid      (in_upd_valid[b]),
      .upd_index      (in_upd_index[b*INDEX_W +: INDEX_W]),
      .upd_sample     (in_upd_sample[b*SAMPLE_W +: SAMPLE_W]),
      .phasor_re      (phasor_re[b*PHASOR_W +: PHASOR_W]),
      .phasor_im      (phasor_im[b*PHASOR_W +: PHASOR_W]),
      .rdq_valid      (rdq_valid[b]),
      .rdq_clear      (rdq_clear[b]),
      .rdq_silent     (rdq_silent[b]),
      .rdq_index      (rdq_index[b*INDEX_W +: INDEX_W]),
      .sram_read_en   (read_en),
      .sram_read_addr (read_addr),
      .sram_read_re   (read_re),
      .sram_read_im   (read_im),
      .sram_write_en  (write_en),
      .sram_write_addr(write_addr),
      .sram_write_re  (write_re),
      .sram_write_im  (write_im),
      .rsp_valid      (rsp_valid[b]),
      .rsp_data       (rsp_data[b*2*SUM_W +: 2*SUM_W]),
      .ovf            (ovf[b])
    );

    ntff_sram_2p #(
      .DEPTH(1024)
    ) u_sram_re (
      .clk            (clk),
      .rst_n          (reset_n),
      .bist_mode      (mbist_en),
      .read_en        (read_en),
      .read_addr      (read_addr),
      .read_data      (read_re),
      .write_en       (write_en),
      .write_addr     (write_addr),
      .write_data     (write_re),
      .bist_read_en   (bist_read_en),
      .bist_read_addr (bist_read_addr),
      .bist_write_en  (bist_write_en),
      .bist_write_addr(bist_write_addr),
      .bist_write_data(bist_write_data)
    );

    ntff_sram_2p #(
      .DEPTH(1024)
    ) u_sram_im (
      .clk            (clk),
      .rst_n          (reset_n),
      .bist_mode      (mbist_en),
      .read_en        (read_en),
      .read_addr      (read_addr),
      .read_data      (read_im),
      .write_en       (write_en),
      .write_addr     (write_addr),
      .write_data     (write_im),
      .bist_read_en   (bist_read_en),
      .bist_read_addr (bist_read_addr),
      .bist_write_en  (bist_write_en),
      .bist_write_addr(bist_write_addr),
      .bist_write_data(bist_write_data)
    );

    assign bist_read_data[b*2*SUM_W +: 2*SUM_W] = {read_im, read_re};
  end

  // outer partition's links
  ntff_feedthrough u_feedthrough (
    .clk           (clk),
    .rst_n         (reset_n),
    .ft_upd_valid  (ft_upd_valid),
    .ft_upd_h      (ft_upd_h),
    .ft_upd_freq   (ft_upd_freq),
    .ft_upd_index  (ft_upd_index),
    .ft_upd_sample (ft_upd_sample),
    .ft_step_cmd   (ft_step_cmd),
    .ft_rdq_valid  (ft_rdq_valid),
    .ft_rdq_clear  (ft_rdq_clear),
    .ft_rdq_silent (ft_rdq_silent),
    .ft_rdq_index  (ft_rdq_index),
    .ft_cfg_valid  (ft_cfg_valid),
    .ft_cfg_addr   (ft_cfg_addr),
    .ft_cfg_data   (ft_cfg_data),
    .ft_scale      (ft_scale),
    .ft_bist_start (ft_bist_start),
    .ft_rsp_valid  (ft_rsp_valid),
    .ft_rsp_data   (ft_rsp_data),
    .ft_ovf        (ft_ovf),
    .ft_bist_done  (ft_bist_done),
    .ft_bist_fail  (ft_bist_fail),
    .far_upd_valid (far_upd_valid),
    .far_upd_h     (far_upd_h),
    .far_upd_freq  (far_upd_freq),
    .far_upd_index (far_upd_index),
    .far_upd_sample(far_upd_sample),
    .far_step_cmd  (far_step_cmd),
    .far_rdq_valid (far_rdq_valid),
    .far_rdq_clear (far_rdq_clear),
    .far_rdq_silent(far_rdq_silent),
    .far_rdq_index (far_rdq_index),
    .far_cfg_valid (far_cfg_valid),
    .far_cfg_addr  (far_cfg_addr),
    .far_cfg_data  (far_cfg_data),
    .far_scale     (far_scale),
    .far_bist_start(far_bist_start),
    .far_rsp_valid (far_rsp_valid),
    .far_rsp_data  (far_rsp_data),
    .far_ovf       (far_ovf),
    .far_bist_done (far_bist_done),
    .far_bist_fail (far_bist_fail)
  );

endmodule
