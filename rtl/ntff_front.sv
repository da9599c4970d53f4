// Front path of the top: face averager, point FIFO, expander, crossbar and step control
module ntff_front
  import ntff_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   mbist_en,

  input  logic                   fs_valid,
  output logic                   fs_ready,
  input  logic [63:0]            fs_data,
  input  logic [2:0]             fs_face,
  input  logic                   fs_sof,

  input  logic [6*9-1:0]         geom_cols,
  input  logic [6*9-1:0]         geom_rows,
  input  logic [6*10-1:0]        base,
  input  logic [6*24-1:0]        map,
  input  logic [4:0]             nfreq_act,

  input  logic                   start,
  input  logic                   stop,
  input  logic                   armed,
  input  logic                   seed_match,
  input  logic                   ports_enable,

  output logic                   running,
  output logic                   stopping,
  output logic [31:0]            step_count,
  output logic [16:0]            next_reseed,
  output logic                   reseed_marker,
  output logic                   step_done,
  output logic                   seeds_taken,
  output logic                   reseed_unarmed,
  output logic                   framing_error,

  output logic [7:0]             xb_valid,
  output logic [7:0]             xb_h,
  output logic [8*FREQ_W-1:0]    xb_freq,
  output logic [8*INDEX_W-1:0]   xb_index,
  output logic [8*SAMPLE_W-1:0]  xb_sample,
  output logic [1:0]             xb_step_cmd,

  input  logic                   rb_bist_read_en,
  input  logic [7:0]             rb_bist_read_addr,
  input  logic                   rb_bist_write_en,
  input  logic [7:0]             rb_bist_write_addr,
  input  logic [31:0]            rb_bist_write_data,
  output logic [63:0]            rb_bist_read_data
);

  // FIFO entry: {face, step end, first pair of the face, two points, pair}
  localparam int ENTRY_W = 3 + 1 + 1 + 1 + 128;

  logic                  allow_next;
  logic                  issue_enable;
  logic                  marker_wait;
  logic [1:0]            step_cmd;
  logic                  beat_kept;
  logic                  step_taken;
  logic                  step_issued;

  logic                  push;
  logic [127:0]          push_pair;
  logic                  push_two;
  logic                  push_first;
  logic                  push_step_end;
  logic [2:0]            push_face;
  logic                  pop;
  logic                  head_valid;
  logic [ENTRY_W-1:0]    head_entry;

  logic                  issue;
  logic [8*SAMPLE_W-1:0] slot_sample;
  logic                  two;
  logic [8*3-1:0]        bank_slot;
  logic [FREQ_W-1:0]     freq;
  logic [INDEX_W-1:0]    index;

  ntff_face_avg u_face_avg (
    .clk               (clk),
    .rst_n             (rst_n),
    .mbist_en          (mbist_en),
    .clear             (start),
    .allow_next        (allow_next),
    .ports_enable      (ports_enable),
    .fs_valid          (fs_valid),
    .fs_ready          (fs_ready),
    .fs_data           (fs_data),
    .fs_face           (fs_face),
    .fs_sof            (fs_sof),
    .geom_cols         (geom_cols),
    .geom_rows         (geom_rows),
    .beat_kept         (beat_kept),
    .step_taken        (step_taken),
    .framing_error     (framing_error),
    .push              (push),
    .push_pair         (push_pair),
    .push_two          (push_two),
    .push_first        (push_first),
    .push_step_end     (push_step_end),
    .push_face         (push_face),
    .pop               (pop),
    .rb_bist_read_en   (rb_bist_read_en),
    .rb_bist_read_addr (rb_bist_read_addr),
    .rb_bist_write_en  (rb_bist_write_en),
    .rb_bist_write_addr(rb_bist_write_addr),
    .rb_bist_write_data(rb_bist_write_data),
    .rb_bist_read_data (rb_bist_read_data)
  );

  ntff_point_fifo #(.WIDTH(ENTRY_W)) u_point_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data ({push_face, push_step_end, push_first, push_two, push_pair}),
    .pop       (pop),
    .head_valid(head_valid),
    .head_data (head_entry)
  );

  ntff_expander u_expander (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (issue_enable),
    .hold         (marker_wait),
    .nfreq_act    (nfreq_act),
    .base         (base),
    .map          (map),
    .head_valid   (head_valid),
    .head_pair    (head_entry[127:0]),
    .head_two     (head_entry[128]),
    .head_first   (head_entry[129]),
    .head_step_end(head_entry[130]),
    .head_face    (head_entry[133:131]),
    .pop          (pop),
    .issue        (issue),
    .step_issued  (step_issued),
    .slot_sample  (slot_sample),
    .two          (two),
    .bank_slot    (bank_slot),
    .freq         (freq),
    .index        (index)
  );

  ntff_crossbar u_crossbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .issue      (issue),
    .slot_sample(slot_sample),
    .two        (two),
    .bank_slot  (bank_slot),
    .freq       (freq),
    .index      (index),
    .step_cmd   (step_cmd),
    .xb_valid   (xb_valid),
    .xb_h       (xb_h),
    .xb_freq    (xb_freq),
    .xb_index   (xb_index),
    .xb_sample  (xb_sample),
    .xb_step_cmd(xb_step_cmd)
  );

  ntff_step_ctrl u_step_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .stop          (stop),
    .armed         (armed),
    .seed_match    (seed_match),
    .ports_enable  (ports_enable),
    .beat_kept     (beat_kept),
    .step_taken    (step_taken),
    .step_issued   (step_issued),
    .allow_next    (allow_next),
    .issue_enable  (issue_enable),
    .marker_wait   (marker_wait),
    .step_cmd      (step_cmd),
    .running       (running),
    .stopping      (stopping),
    .step_count    (step_count),
    .next_reseed   (next_reseed),
    .reseed_marker (reseed_marker),
    .step_done     (step_done),
    .seeds_taken   (seeds_taken),
    .reseed_unarmed(reseed_unarmed)
  );

endmodule
