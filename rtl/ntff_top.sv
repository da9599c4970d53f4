// NTFF accumulator: face averaging, expansion and crossbar at the top, two banks in
// each of four partitions.
module ntff_top
  import ntff_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pclk,
  input  logic                     presetn,

  // face samples
  input  logic                     fs_valid,
  output logic                     fs_ready,
  input  logic [63:0]              fs_data,
  input  logic [2:0]               fs_face,
  input  logic                     fs_sof,

  // readout
  input  logic                     rd_req_valid,
  output logic                     rd_req_ready,
  input  logic [12:0]              rd_req_addr,
  input  logic                     rd_req_clear,
  output logic                     rd_valid,
  input  logic                     rd_ready,
  output logic [63:0]              rd_data,
  output logic [12:0]              rd_addr,

  // registers
  input  logic                     apb_sel,
  input  logic                     apb_enable,
  input  logic                     apb_write,
  input  logic [11:0]              apb_addr,
  input  logic [31:0]              apb_wdata,
  output logic [31:0]              apb_rdata,
  output logic                     apb_ready,
  output logic                     apb_slverr,

  output logic                     irq,

  // test
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,
  input  logic                     mbist_en,
  input  logic                     mbist_start,
  output logic                     mbist_done,
  output logic                     mbist_fail
);


  localparam int BANK_SUM_W = 2 * SUM_W;

  // resets

  logic core_rst_n;
  logic apb_rst_n;
  logic core_reset_apb_n;

  ntff_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  ntff_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // tells the APB side that the core is in reset
  ntff_reset_sync u_core_reset_apb_sync (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_apb_n)
  );

  // The ports open four cycles after the synchronized release. The partitions' own reset
  // synchronizers release at the same edge as ours, so every partition is running by then.
  logic [2:0] enable_count;
  logic       ports_enable;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable_count <= '0;
    end else if (!enable_count[2]) begin
      enable_count <= enable_count + 3'd1;
    end
  end

  assign ports_enable = enable_count[2] && !mbist_en;

  // registers

  logic                  bus_valid;
  logic                  bus_ready;
  logic                  bus_write;
  logic [9:0]            bus_addr;
  logic [31:0]           bus_wdata;
  logic [31:0]           bus_rdata;
  logic                  bus_slverr;

  logic [FACES*9-1:0]    geom_cols;
  logic [FACES*9-1:0]    geom_rows;
  logic [FACES*10-1:0]   base;
  logic [FACES*24-1:0]   map;
  logic [4:0]            nfreq_act;
  logic [4:0]            scale;
  logic                  start;
  logic                  stop;
  logic                  clear;
  logic                  armed;
  logic                  seed_match;
  logic                  running;
  logic                  stopping;
  logic                  sweep;
  logic [31:0]           step_count;
  logic [16:0]           next_reseed;
  logic                  reseed_marker;
  logic                  step_done;
  logic                  seeds_taken;
  logic                  reseed_unarmed;
  logic                  framing_error;
  logic [BANKS-1:0]      ovf;
  logic                  cfg_valid;
  logic [6:0]            cfg_addr;
  logic [PHASOR_W-1:0]   cfg_data;

  ntff_apb_bridge u_apb_bridge (
    .pclk         (pclk),
    .presetn      (apb_rst_n),
    .core_reset_n (core_reset_apb_n),
    .apb_sel      (apb_sel),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr[11:2]),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bus_valid    (bus_valid),
    .bus_ready    (bus_ready),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_rdata    (bus_rdata),
    .bus_slverr   (bus_slverr)
  );

  ntff_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .bus_valid      (bus_valid),
    .bus_ready      (bus_ready),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_rdata      (bus_rdata),
    .bus_slverr     (bus_slverr),
    .geom_cols      (geom_cols),
    .geom_rows      (geom_rows),
    .base           (base),
    .map            (map),
    .nfreq_act      (nfreq_act),
    .scale          (scale),
    .start          (start),
    .stop           (stop),
    .clear          (clear),
    .armed          (armed),
    .seed_match     (seed_match),
    .running        (running),
    .stopping       (stopping),
    .sweep          (sweep),
    .step_count     (step_count),
    .step_done      (step_done),
    .next_reseed    (next_reseed),
    .reseed_marker  (reseed_marker),
    .seeds_taken    (seeds_taken),
    .reseed_unarmed (reseed_unarmed),
    .framing_error  (framing_error),
    .ovf            (ovf),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .irq            (irq)
  );

  // face path up to the crossbar register (edge 0)

  logic [BANKS-1:0]          xb_valid;
  logic [BANKS-1:0]          xb_h;
  logic [BANKS*FREQ_W-1:0]   xb_freq;
  logic [BANKS*INDEX_W-1:0]  xb_index;
  logic [BANKS*SAMPLE_W-1:0] xb_sample;
  logic [1:0]                xb_step_cmd;

  logic                      rb_bist_read_en;
  logic [7:0]                rb_bist_read_addr;
  logic                      rb_bist_write_en;
  logic [7:0]                rb_bist_write_addr;
  logic [31:0]               rb_bist_write_data;
  logic [63:0]               rb_bist_read_data;

  ntff_front u_front (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .mbist_en           (mbist_en),
    .fs_valid           (fs_valid),
    .fs_ready           (fs_ready),
    .fs_data            (fs_data),
    .fs_face            (fs_face),
    .fs_sof             (fs_sof),
    .geom_cols          (geom_cols),
    .geom_rows          (geom_rows),
    .base               (base),
    .map                (map),
    .nfreq_act          (nfreq_act),
    .start              (start),
    .stop               (stop),
    .armed              (armed),
    .seed_match         (seed_match),
    .ports_enable       (ports_enable),
    .running            (running),
    .stopping           (stopping),
    .step_count         (step_count),
    .next_reseed        (next_reseed),
    .reseed_marker      (reseed_marker),
    .step_done          (step_done),
    .seeds_taken        (seeds_taken),
    .reseed_unarmed     (reseed_unarmed),
    .framing_error      (framing_error),
    .xb_valid           (xb_valid),
    .xb_h               (xb_h),
    .xb_freq            (xb_freq),
    .xb_index           (xb_index),
    .xb_sample          (xb_sample),
    .xb_step_cmd        (xb_step_cmd),
    .rb_bist_read_en    (rb_bist_read_en),
    .rb_bist_read_addr  (rb_bist_read_addr),
    .rb_bist_write_en   (rb_bist_write_en),
    .rb_bist_write_addr (rb_bist_write_addr),
    .rb_bist_write_data (rb_bist_write_data),
    .rb_bist_read_data  (rb_bist_read_data)
  );

  // readout

  logic [BANKS-1:0]            rdq_valid;
  logic                        rdq_clear;
  logic                        rdq_silent;
  logic [INDEX_W-1:0]          rdq_index;
  logic [BANKS-1:0]            rsp_valid;
  logic [BANKS*BANK_SUM_W-1:0] rsp_data;

  ntff_readout u_readout (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .ports_enable (ports_enable),
    .rd_req_valid (rd_req_valid),
    .rd_req_ready (rd_req_ready),
    .rd_req_addr  (rd_req_addr),
    .rd_req_clear (rd_req_clear),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .rd_addr      (rd_addr),
    .clear        (clear),
    .sweep        (sweep),
    .xb_valid     (xb_valid),
    .rdq_valid    (rdq_valid),
    .rdq_clear    (rdq_clear),
    .rdq_silent   (rdq_silent),
    .rdq_index    (rdq_index),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data)
  );

  // memory BIST

  logic       bist_start;
  logic [3:0] part_bist_done;
  logic [3:0] part_bist_fail;

  ntff_mbist_ctrl u_mbist_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .mbist_en           (mbist_en),
    .mbist_start        (mbist_start),
    .rb_bist_read_en    (rb_bist_read_en),
    .rb_bist_read_addr  (rb_bist_read_addr),
    .rb_bist_write_en   (rb_bist_write_en),
    .rb_bist_write_addr (rb_bist_write_addr),
    .rb_bist_write_data (rb_bist_write_data),
    .rb_bist_read_data  (rb_bist_read_data),
    .bist_start         (bist_start),
    .part_bist_done     (part_bist_done),
    .part_bist_fail     (part_bist_fail),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
  );

  // Links. The inner partitions u_part1 (banks 2, 3) and u_part2 (banks 4, 5) take their own
  // links from a balance register here and the outer partitions' links straight from edge 0
  // into their feedthrough registers. u_part0 (banks 0, 1) and u_part3 (banks 6, 7) hang off
  // the far side of the inner ones, and their results come back the same way.

  logic [1:0]              inner_upd_valid [2];
  logic [1:0]              inner_upd_h [2];
  logic [2*FREQ_W-1:0]     inner_upd_freq [2];
  logic [2*INDEX_W-1:0]    inner_upd_index [2];
  logic [2*SAMPLE_W-1:0]   inner_upd_sample [2];
  logic [1:0]              inner_step_cmd [2];
  logic [1:0]              inner_rdq_valid [2];
  logic [1:0]              inner_rdq_clear [2];
  logic [1:0]              inner_rdq_silent [2];
  logic [2*INDEX_W-1:0]    inner_rdq_index [2];
  logic                    inner_cfg_valid [2];
  logic [6:0]              inner_cfg_addr [2];
  logic [PHASOR_W-1:0]     inner_cfg_data [2];
  logic [4:0]              inner_scale [2];
  logic                    inner_bist_start [2];

  logic [1:0]              inner_rsp_valid [2];
  logic [2*BANK_SUM_W-1:0] inner_rsp_data [2];
  logic [1:0]              inner_ovf [2];
  logic                    inner_bist_done [2];
  logic                    inner_bist_fail [2];

  logic [1:0]              outer_rsp_valid [2];
  logic [2*BANK_SUM_W-1:0] outer_rsp_data [2];
  logic [1:0]              outer_ovf [2];
  logic                    outer_bist_done [2];
  logic                    outer_bist_fail [2];

  logic [1:0]              balanced_rsp_valid [2];
  logic [2*BANK_SUM_W-1:0] balanced_rsp_data [2];
  logic [1:0]              balanced_ovf [2];
  logic                    balanced_bist_done [2];
  logic                    balanced_bist_fail [2];

  // inner partition i is u_part(i+1) with banks 2i+2 and 2i+3
  for (genvar i = 0; i < 2; i++) begin : g_balance
    localparam int BANK = 2 * i + 2;

    ntff_link_balance u_balance (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .upd_valid_in  (xb_valid[BANK +: 2]),
      .upd_h_in      (xb_h[BANK +: 2]),
      .upd_freq_in   (xb_freq[FREQ_W*BANK +: 2*FREQ_W]),
      .upd_index_in  (xb_index[INDEX_W*BANK +: 2*INDEX_W]),
      .upd_sample_in (xb_sample[SAMPLE_W*BANK +: 2*SAMPLE_W]),
      .step_cmd_in   (xb_step_cmd),
      .rdq_valid_in  (rdq_valid[BANK +: 2]),
      .rdq_clear_in  (rdq_clear),
      .rdq_silent_in (rdq_silent),
      .rdq_index_in  (rdq_index),
      .cfg_valid_in  (cfg_valid),
      .cfg_addr_in   (cfg_addr),
      .cfg_data_in   (cfg_data),
      .scale_in      (scale),
      .bist_start_in (bist_start),
      .upd_valid     (inner_upd_valid[i]),
      .upd_h         (inner_upd_h[i]),
      .upd_freq      (inner_upd_freq[i]),
      .upd_index     (inner_upd_index[i]),
      .upd_sample    (inner_upd_sample[i]),
      .step_cmd      (inner_step_cmd[i]),
      .rdq_valid     (inner_rdq_valid[i]),
      .rdq_clear     (inner_rdq_clear[i]),
      .rdq_silent    (inner_rdq_silent[i]),
      .rdq_index     (inner_rdq_index[i]),
      .cfg_valid     (inner_cfg_valid[i]),
      .cfg_addr      (inner_cfg_addr[i]),
      .cfg_data      (inner_cfg_data[i]),
      .scale         (inner_scale[i]),
      .bist_start    (inner_bist_start[i]),
      .rsp_valid_in  (inner_rsp_valid[i]),
      .rsp_data_in   (inner_rsp_data[i]),
      .ovf_in        (inner_ovf[i]),
      .bist_done_in  (inner_bist_done[i]),
      .bist_fail_in  (inner_bist_fail[i]),
      .rsp_valid     (balanced_rsp_valid[i]),
      .rsp_data      (balanced_rsp_data[i]),
      .ovf           (balanced_ovf[i]),
      .bist_done     (balanced_bist_done[i]),
      .bist_fail     (balanced_bist_fail[i])
    );
  end

  // results by bank, all at edge 7
  assign rsp_valid = {outer_rsp_valid[1], balanced_rsp_valid[1], balanced_rsp_valid[0], outer_rsp_valid[0]};
  assign rsp_data = {outer_rsp_data[1], balanced_rsp_data[1], balanced_rsp_data[0], outer_rsp_data[0]};
  assign ovf = {outer_ovf[1], balanced_ovf[1], balanced_ovf[0], outer_ovf[0]};
  assign part_bist_done = {outer_bist_done[1], balanced_bist_done[1], balanced_bist_done[0], outer_bist_done[0]};
  assign part_bist_fail = {outer_bist_fail[1], balanced_bist_fail[1], balanced_bist_fail[0], outer_bist_fail[0]};

  // links from the inner partitions to the outer ones
  logic [1:0]              far_upd_valid [2];
  logic [1:0]              far_upd_h [2];
  logic [2*FREQ_W-1:0]     far_upd_freq [2];
  logic [2*INDEX_W-1:0]    far_upd_index [2];
  logic [2*SAMPLE_W-1:0]   far_upd_sample [2];
  logic [1:0]              far_step_cmd [2];
  logic [1:0]              far_rdq_valid [2];
  logic [1:0]              far_rdq_clear [2];
  logic [1:0]              far_rdq_silent [2];
  logic [2*INDEX_W-1:0]    far_rdq_index [2];
  logic                    far_cfg_valid [2];
  logic [6:0]              far_cfg_addr [2];
  logic [PHASOR_W-1:0]     far_cfg_data [2];
  logic [4:0]              far_scale [2];
  logic                    far_bist_start [2];
  logic [1:0]              far_rsp_valid [2];
  logic [2*BANK_SUM_W-1:0] far_rsp_data [2];
  logic [1:0]              far_ovf [2];
  logic                    far_bist_done [2];
  logic                    far_bist_fail [2];

  // Scan chains 6p to 6p+5 belong to u_partP. The outer partitions' chains pass the inner
  // partition on its feedthrough wires, out and back, and chains 24 to 29 of the top are
  // stitched by the flow.
  logic [PART_CHAINS-1:0] outer_scan_in [2];
  logic [PART_CHAINS-1:0] outer_scan_out [2];

  assign scan_out[SCAN_CHAINS-1:4*PART_CHAINS] = '0;

  // partitions, west to east

  ntff_part u_part0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .mbist_en       (mbist_en),
    .scan_in        (outer_scan_in[0]),
    .scan_out       (outer_scan_out[0]),
    .ft_scan_in     ('0),
    .ft_scan_out    (),
    .ret_scan_in    ('0),
    .ret_scan_out   (),
    .upd_valid      (far_upd_valid[0]),
    .upd_h          (far_upd_h[0]),
    .upd_freq       (far_upd_freq[0]),
    .upd_index      (far_upd_index[0]),
    .upd_sample     (far_upd_sample[0]),
    .step_cmd       (far_step_cmd[0]),
    .rdq_valid      (far_rdq_valid[0]),
    .rdq_clear      (far_rdq_clear[0]),
    .rdq_silent     (far_rdq_silent[0]),
    .rdq_index      (far_rdq_index[0]),
    .cfg_valid      (far_cfg_valid[0]),
    .cfg_addr       (far_cfg_addr[0]),
    .cfg_data       (far_cfg_data[0]),
    .scale          (far_scale[0]),
    .bist_start     (far_bist_start[0]),
    .rsp_valid      (far_rsp_valid[0]),
    .rsp_data       (far_rsp_data[0]),
    .ovf            (far_ovf[0]),
    .bist_done      (far_bist_done[0]),
    .bist_fail      (far_bist_fail[0]),
    .ft_upd_valid   ('0),
    .ft_upd_h       ('0),
    .ft_upd_freq    ('0),
    .ft_upd_index   ('0),
    .ft_upd_sample  ('0),
    .ft_step_cmd    ('0),
    .ft_rdq_valid   ('0),
    .ft_rdq_clear   ('0),
    .ft_rdq_silent  ('0),
    .ft_rdq_index   ('0),
    .ft_cfg_valid   ('0),
    .ft_cfg_addr    ('0),
    .ft_cfg_data    ('0),
    .ft_scale       ('0),
    .ft_bist_start  ('0),
    .ft_rsp_valid   (),
    .ft_rsp_data    (),
    .ft_ovf         (),
    .ft_bist_done   (),
    .ft_bist_fail   (),
    .far_upd_valid  (),
    .far_upd_h      (),
    .far_upd_freq   (),
    .far_upd_index  (),
    .far_upd_sample (),
    .far_step_cmd   (),
    .far_rdq_valid  (),
    .far_rdq_clear  (),
    .far_rdq_silent (),
    .far_rdq_index  (),
    .far_cfg_valid  (),
    .far_cfg_addr   (),
    .far_cfg_data   (),
    .far_scale      (),
    .far_bist_start (),
    .far_rsp_valid  ('0),
    .far_rsp_data   ('0),
    .far_ovf        ('0),
    .far_bist_done  ('0),
    .far_bist_fail  ('0)
  );

  ntff_part u_part1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .mbist_en       (mbist_en),
    .scan_in        (scan_in[PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[PART_CHAINS +: PART_CHAINS]),
    .ft_scan_in     (scan_in[0 +: PART_CHAINS]),
    .ft_scan_out    (outer_scan_in[0]),
    .ret_scan_in    (outer_scan_out[0]),
    .ret_scan_out   (scan_out[0 +: PART_CHAINS]),
    .upd_valid      (inner_upd_valid[0]),
    .upd_h          (inner_upd_h[0]),
    .upd_freq       (inner_upd_freq[0]),
    .upd_index      (inner_upd_index[0]),
    .upd_sample     (inner_upd_sample[0]),
    .step_cmd       (inner_step_cmd[0]),
    .rdq_valid      (inner_rdq_valid[0]),
    .rdq_clear      (inner_rdq_clear[0]),
    .rdq_silent     (inner_rdq_silent[0]),
    .rdq_index      (inner_rdq_index[0]),
    .cfg_valid      (inner_cfg_valid[0]),
    .cfg_addr       (inner_cfg_addr[0]),
    .cfg_data       (inner_cfg_data[0]),
    .scale          (inner_scale[0]),
    .bist_start     (inner_bist_start[0]),
    .rsp_valid      (inner_rsp_valid[0]),
    .rsp_data       (inner_rsp_data[0]),
    .ovf            (inner_ovf[0]),
    .bist_done      (inner_bist_done[0]),
    .bist_fail      (inner_bist_fail[0]),
    .ft_upd_valid   (xb_valid[0 +: 2]),
    .ft_upd_h       (xb_h[0 +: 2]),
    .ft_upd_freq    (xb_freq[0 +: 2*FREQ_W]),
    .ft_upd_index   (xb_index[0 +: 2*INDEX_W]),
    .ft_upd_sample  (xb_sample[0 +: 2*SAMPLE_W]),
    .ft_step_cmd    (xb_step_cmd),
    .ft_rdq_valid   (rdq_valid[0 +: 2]),
    .ft_rdq_clear   ({2{rdq_clear}}),
    .ft_rdq_silent  ({2{rdq_silent}}),
    .ft_rdq_index   ({2{rdq_index}}),
    .ft_cfg_valid   (cfg_valid),
    .ft_cfg_addr    (cfg_addr),
    .ft_cfg_data    (cfg_data),
    .ft_scale       (scale),
    .ft_bist_start  (bist_start),
    .ft_rsp_valid   (outer_rsp_valid[0]),
    .ft_rsp_data    (outer_rsp_data[0]),
    .ft_ovf         (outer_ovf[0]),
    .ft_bist_done   (outer_bist_done[0]),
    .ft_bist_fail   (outer_bist_fail[0]),
    .far_upd_valid  (far_upd_valid[0]),
    .far_upd_h      (far_upd_h[0]),
    .far_upd_freq   (far_upd_freq[0]),
    .far_upd_index  (far_upd_index[0]),
    .far_upd_sample (far_upd_sample[0]),
    .far_step_cmd   (far_step_cmd[0]),
    .far_rdq_valid  (far_rdq_valid[0]),
    .far_rdq_clear  (far_rdq_clear[0]),
    .far_rdq_silent (far_rdq_silent[0]),
    .far_rdq_index  (far_rdq_index[0]),
    .far_cfg_valid  (far_cfg_valid[0]),
    .far_cfg_addr   (far_cfg_addr[0]),
    .far_cfg_data   (far_cfg_data[0]),
    .far_scale      (far_scale[0]),
    .far_bist_start (far_bist_start[0]),
    .far_rsp_valid  (far_rsp_valid[0]),
    .far_rsp_data   (far_rsp_data[0]),
    .far_ovf        (far_ovf[0]),
    .far_bist_done  (far_bist_done[0]),
    .far_bist_fail  (far_bist_fail[0])
  );

  ntff_part u_part2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .mbist_en       (mbist_en),
    .scan_in        (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[2*PART_CHAINS +: PART_CHAINS]),
    .ft_scan_in     (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .ft_scan_out    (outer_scan_in[1]),
    .ret_scan_in    (outer_scan_out[1]),
    .ret_scan_out   (scan_out[3*PART_CHAINS +: PART_CHAINS]),
    .upd_valid      (inner_upd_valid[1]),
    .upd_h          (inner_upd_h[1]),
    .upd_freq       (inner_upd_freq[1]),
    .upd_index      (inner_upd_index[1]),
    .upd_sample     (inner_upd_sample[1]),
    .step_cmd       (inner_step_cmd[1]),
    .rdq_valid      (inner_rdq_valid[1]),
    .rdq_clear      (inner_rdq_clear[1]),
    .rdq_silent     (inner_rdq_silent[1]),
    .rdq_index      (inner_rdq_index[1]),
    .cfg_valid      (inner_cfg_valid[1]),
    .cfg_addr       (inner_cfg_addr[1]),
    .cfg_data       (inner_cfg_data[1]),
    .scale          (inner_scale[1]),
    .bist_start     (inner_bist_start[1]),
    .rsp_valid      (inner_rsp_valid[1]),
    .rsp_data       (inner_rsp_data[1]),
    .ovf            (inner_ovf[1]),
    .bist_done      (inner_bist_done[1]),
    .bist_fail      (inner_bist_fail[1]),
    .ft_upd_valid   (xb_valid[6 +: 2]),
    .ft_upd_h       (xb_h[6 +: 2]),
    .ft_upd_freq    (xb_freq[6*FREQ_W +: 2*FREQ_W]),
    .ft_upd_index   (xb_index[6*INDEX_W +: 2*INDEX_W]),
    .ft_upd_sample  (xb_sample[6*SAMPLE_W +: 2*SAMPLE_W]),
    .ft_step_cmd    (xb_step_cmd),
    .ft_rdq_valid   (rdq_valid[6 +: 2]),
    .ft_rdq_clear   ({2{rdq_clear}}),
    .ft_rdq_silent  ({2{rdq_silent}}),
    .ft_rdq_index   ({2{rdq_index}}),
    .ft_cfg_valid   (cfg_valid),
    .ft_cfg_addr    (cfg_addr),
    .ft_cfg_data    (cfg_data),
    .ft_scale       (scale),
    .ft_bist_start  (bist_start),
    .ft_rsp_valid   (outer_rsp_valid[1]),
    .ft_rsp_data    (outer_rsp_data[1]),
    .ft_ovf         (outer_ovf[1]),
    .ft_bist_done   (outer_bist_done[1]),
    .ft_bist_fail   (outer_bist_fail[1]),
    .far_upd_valid  (far_upd_valid[1]),
    .far_upd_h      (far_upd_h[1]),
    .far_upd_freq   (far_upd_freq[1]),
    .far_upd_index  (far_upd_index[1]),
    .far_upd_sample (far_upd_sample[1]),
    .far_step_cmd   (far_step_cmd[1]),
    .far_rdq_valid  (far_rdq_valid[1]),
    .far_rdq_clear  (far_rdq_clear[1]),
    .far_rdq_silent (far_rdq_silent[1]),
    .far_rdq_index  (far_rdq_index[1]),
    .far_cfg_valid  (far_cfg_valid[1]),
    .far_cfg_addr   (far_cfg_addr[1]),
    .far_cfg_data   (far_cfg_data[1]),
    .far_scale      (far_scale[1]),
    .far_bist_start (far_bist_start[1]),
    .far_rsp_valid  (far_rsp_valid[1]),
    .far_rsp_data   (far_rsp_data[1]),
    .far_ovf        (far_ovf[1]),
    .far_bist_done  (far_bist_done[1]),
    .far_bist_fail  (far_bist_fail[1])
  );

  ntff_part u_part3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .mbist_en       (mbist_en),
    .scan_in        (outer_scan_in[1]),
    .scan_out       (outer_scan_out[1]),
    .ft_scan_in     ('0),
    .ft_scan_out    (),
    .ret_scan_in    ('0),
    .ret_scan_out   (),
    .upd_valid      (far_upd_valid[1]),
    .upd_h          (far_upd_h[1]),
    .upd_freq       (far_upd_freq[1]),
    .upd_index      (far_upd_index[1]),
    .upd_sample     (far_upd_sample[1]),
    .step_cmd       (far_step_cmd[1]),
    .rdq_valid      (far_rdq_valid[1]),
    .rdq_clear      (far_rdq_clear[1]),
    .rdq_silent     (far_rdq_silent[1]),
    .rdq_index      (far_rdq_index[1]),
    .cfg_valid      (far_cfg_valid[1]),
    .cfg_addr       (far_cfg_addr[1]),
    .cfg_data       (far_cfg_data[1]),
    .scale          (far_scale[1]),
    .bist_start     (far_bist_start[1]),
    .rsp_valid      (far_rsp_valid[1]),
    .rsp_data       (far_rsp_data[1]),
    .ovf            (far_ovf[1]),
    .bist_done      (far_bist_done[1]),
    .bist_fail      (far_bist_fail[1]),
    .ft_upd_valid   ('0),
    .ft_upd_h       ('0),
    .ft_upd_freq    ('0),
    .ft_upd_index   ('0),
    .ft_upd_sample  ('0),
    .ft_step_cmd    ('0),
    .ft_rdq_valid   ('0),
    .ft_rdq_clear   ('0),
    .ft_rdq_silent  ('0),
    .ft_rdq_index   ('0),
    .ft_cfg_valid   ('0),
    .ft_cfg_addr    ('0),
    .ft_cfg_data    ('0),
    .ft_scale       ('0),
    .ft_bist_start  ('0),
    .ft_rsp_valid   (),
    .ft_rsp_data    (),
    .ft_ovf         (),
    .ft_bist_done   (),
    .ft_bist_fail   (),
    .far_upd_valid  (),
    .far_upd_h      (),
    .far_upd_freq   (),
    .far_upd_index  (),
    .far_upd_sample (),
    .far_step_cmd   (),
    .far_rdq_valid  (),
    .far_rdq_clear  (),
    .far_rdq_silent (),
    .far_rdq_index  (),
    .far_cfg_valid  (),
    .far_cfg_addr   (),
    .far_cfg_data   (),
    .far_scale      (),
    .far_bist_start (),
    .far_rsp_valid  ('0),
    .far_rsp_data   ('0),
    .far_ovf        ('0),
    .far_bist_done  ('0),
    .far_bist_fail  ('0)
  );

endmodule
