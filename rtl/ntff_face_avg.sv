// Face averager. We follow the row and column of every beat taken from the face
// port and keep the previous row in two row buffers (E and H halves). The point of each
// cell is its centre on the Yee grid: E_u and H_v are the mean of the samples on its left
// edge, E_v and H_u the mean of those on its top edge. Points of one face are paired
// (2k, 2k+1) before they go to the point FIFO, and fs_ready is held to the FIFO entries
// still free, counting the pairs that are in flight here.
module ntff_face_avg
  import ntff_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mbist_en,
  input  logic               clear,
  input  logic               allow_next,
  input  logic               ports_enable,

  input  logic               fs_valid,
  output logic               fs_ready,
  input  logic [63:0]        fs_data,
  input  logic [2:0]         fs_face,
  input  logic               fs_sof,

  input  logic [6*9-1:0]     geom_cols,
  input  logic [6*9-1:0]     geom_rows,

  output logic               beat_kept,
  output logic               step_taken,
  output logic               framing_error,

  output logic               push,
  output logic [127:0]       push_pair,
  output logic               push_two,
  output logic               push_first,
  output logic               push_step_end,
  output logic [2:0]         push_face,
  input  logic               pop,

  input  logic               rb_bist_read_en,
  input  logic [7:0]         rb_bist_read_addr,
  input  logic               rb_bist_write_en,
  input  logic [7:0]         rb_bist_write_addr,
  input  logic [31:0]        rb_bist_write_data,
  output logic [63:0]        rb_bist_read_data
);

  localparam int FIFO_PAIRS = 8;

  // face tracking
  logic       face_open;
  logic       face_discard;
  logic [2:0] face;
  logic [8:0] cols;
  logic [8:0] rows;
  logic [7:0] col;
  logic [7:0] row;
  logic       even;
  logic       first;
  logic [2:0] faces_done;
  logic       ready;

  logic       face_valid;
  logic       col_last;
  logic       row_last;
  logic       row_zero;
  logic       col_zero;
  logic       accept;
  logic       sof_beat;
  logic       body_beat;
  logic       face_end;
  logic       makes_point;

  // The open face's geometry is selected by its registered number. GEOM is written only while
  // no run is in progress, and a face is open only during a run, so the selection is stable for
  // the whole face. Loading a copy at the first beat put the face port's sof on the enables of
  // 18 more registers, and run r17 placed the top 1.98 ns short on them.
  always_comb begin
    cols = geom_cols[8:0];
    rows = geom_rows[8:0];
    for (int f = 1; f < FACES; f++) begin
      if (face == 3'(f)) begin
        cols = geom_cols[9*f +: 9];
        rows = geom_rows[9*f +: 9];
      end
    end
  end

  assign face_valid = !(fs_face[2] & fs_face[1]);
  assign col_last = ({1'b0, col} + 9'd1) == cols;
  assign row_last = ({1'b0, row} + 9'd1) == rows;
  assign row_zero = row == 8'd0;
  assign col_zero = col == 8'd0;

  assign fs_ready = ready & ports_enable;
  assign accept = fs_valid & fs_ready;
  assign sof_beat = accept & fs_sof;
  assign body_beat = accept & !fs_sof & face_open;
  assign face_end = body_beat & col_last & row_last;
  assign makes_point = !row_zero & !col_zero;

  assign beat_kept = (sof_beat & face_valid) | body_beat;
  assign step_taken = face_end & (faces_done == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      face_open <= 1'b0;
      face_discard <= 1'b0;
      face <= 3'd0;
      col <= 8'd0;
      row <= 8'd0;
      even <= 1'b0;
      first <= 1'b0;
      faces_done <= 3'd0;
    end else if (clear) begin
      face_open <= 1'b0;
      face_discard <= 1'b0;
      faces_done <= 3'd0;
    end else if (sof_beat) begin
      face_open <= face_valid;
      face_discard <= !face_valid;
      face <= fs_face;
      col <= 8'd1;
      row <= 8'd0;
      even <= 1'b1;
      first <= 1'b1;
    end else if (body_beat) begin
      if (col_last) begin
        col <= 8'd0;
        row <= row + 8'd1;
      end else begin
        col <= col + 8'd1;
      end
      if (col_last & row_last) begin
        face_open <= 1'b0;
      end
      if (makes_point) begin
        even <= !even;
        first <= 1'b0;
      end
      if (face_end) begin
        faces_done <= step_taken ? 3'd0 : faces_done + 3'd1;
      end
    end
  end

  // A sof while a face is open abandons it, and a beat outside any face is
  // dropped. Beats of a face numbered 6 or 7 are dropped without further errors
  // until the next sof.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= (sof_beat & (face_open | !face_valid)) | (accept & !fs_sof & !face_open & !face_discard);
    end
  end

  // FIFO credit
  // A pair entry is reserved by the beat that makes its even point and freed when
  // the expander pops it. Beats that make no point or an odd point need no entry,
  // so the first row of the next face flows in while the FIFO is full.
  logic [3:0] reserved;
  logic [3:0] reserved_next;
  logic       need_now;
  logic       need_after;
  logic       need_next;
  logic       take_credit;

  assign need_now = face_open & makes_point & even;
  assign need_after = face_open & !col_last & !row_zero & (col_zero ? even : !even);
  assign need_next = accept ? (!fs_sof & need_after) : need_now;
  assign take_credit = body_beat & need_now;
  assign reserved_next = reserved + {3'd0, take_credit} - {3'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 4'd0;
      ready <= 1'b0;
    end else begin
      reserved <= reserved_next;
      ready <= allow_next & (!need_next | (reserved_next < 4'(FIFO_PAIRS)));
    end
  end

  // Row buffers
  // A column is read at the edge that takes its beat (the counters already point
  // at it) and written back one edge later. By then the read port has moved on to
  // the next column, and C is at least 2, so no address is read and written at
  // the same edge. The macro has no collision logic, so this must hold.
  logic        read_en;
  logic [31:0] e_read_data;
  logic [31:0] h_read_data;

  assign read_en = ready & face_open & !row_zero;

  logic         s0_valid;
  logic [63:0]  s0_data;
  logic [7:0]   s0_col;
  logic         s0_point;
  logic         s0_even;
  logic         s0_first;
  logic         s0_last;
  logic         s0_step_end;
  logic         s0_flush;
  logic [2:0]   s0_face;

  ntff_sram_2p #(.DEPTH(256)) u_e_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_mode      (mbist_en),
    .read_en        (read_en),
    .read_addr      (col),
    .read_data      (e_read_data),
    .write_en       (s0_valid),
    .write_addr     (s0_col),
    .write_data     (s0_data[31:0]),
    .bist_read_en   (rb_bist_read_en),
    .bist_read_addr (rb_bist_read_addr),
    .bist_write_en  (rb_bist_write_en),
    .bist_write_addr(rb_bist_write_addr),
    .bist_write_data(rb_bist_write_data)
  );

  ntff_sram_2p #(.DEPTH(256)) u_h_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_mode      (mbist_en),
    .read_en        (read_en),
    .read_addr      (col),
    .read_data      (h_read_data),
    .write_en       (s0_valid),
    .write_addr     (s0_col),
    .write_data     (s0_data[63:32]),
    .bist_read_en   (rb_bist_read_en),
    .bist_read_addr (rb_bist_read_addr),
    .bist_write_en  (rb_bist_write_en),
    .bist_write_addr(rb_bist_write_addr),
    .bist_write_data(rb_bist_write_data)
  );

  assign rb_bist_read_data = {h_read_data, e_read_data};

  // Stage 0: beat taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_data <= 64'd0;
      s0_col <= 8'd0;
      s0_point <= 1'b0;
      s0_even <= 1'b0;
      s0_first <= 1'b0;
      s0_last <= 1'b0;
      s0_step_end <= 1'b0;
      s0_flush <= 1'b0;
      s0_face <= 3'd0;
    end else begin
      s0_valid <= beat_kept;
      s0_point <= body_beat & makes_point;
      s0_last <= face_end;
      s0_step_end <= step_taken;
      s0_flush <= sof_beat;
      // The beat's fields are used only with s0_valid, so they load in every cycle and the
      // face port's handshake does not reach their enables.
      s0_data <= fs_data;
      s0_col <= fs_sof ? 8'd0 : col;
      s0_even <= even;
      s0_first <= first;
      s0_face <= fs_sof ? fs_face : face;
    end
  end

  // Stage 1: row buffer data captured
  // The macro output settles late in the cycle, so it goes straight into a flop.
  logic         s1_valid;
  logic [15:0]  s1_e_u;
  logic [15:0]  s1_h_v;
  logic [63:0]  above;
  logic         s1_point;
  logic         s1_even;
  logic         s1_first;
  logic         s1_last;
  logic         s1_step_end;
  logic         s1_flush;
  logic [2:0]   s1_face;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_e_u <= 16'd0;
      s1_h_v <= 16'd0;
      above <= 64'd0;
      s1_point <= 1'b0;
      s1_even <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_step_end <= 1'b0;
      s1_flush <= 1'b0;
      s1_face <= 3'd0;
    end else begin
      s1_valid <= s0_valid;
      s1_point <= s0_point;
      s1_last <= s0_last;
      s1_step_end <= s0_step_end;
      s1_flush <= s0_flush;
      if (s0_valid) begin
        s1_e_u <= s0_data[15:0];
        s1_h_v <= s0_data[63:48];
        above <= {h_read_data, e_read_data};
        s1_even <= s0_even;
        s1_first <= s0_first;
        s1_face <= s0_face;
      end
    end
  end

  // Stage 2: cell averages
  // At the beat of sample (r+1, c+1) the point of cell (r, c) takes E_u and H_v from
  // the previous beat and the sample above it, and E_v and H_u from the samples above
  // the previous and the current beat. The vertical means of the previous beat are
  // kept from its own cycle.
  logic         s2_point;
  logic         s2_even;
  logic         s2_first;
  logic         s2_last;
  logic         s2_step_end;
  logic         s2_flush;
  logic [2:0]   s2_face;
  logic [15:0]  left_e_u;
  logic [15:0]  left_h_v;
  logic [15:0]  above_left_e_v;
  logic [15:0]  above_left_h_u;
  logic [63:0]  point;

  // The ones below the LSB add the rounding 1 as a carry in, so each mean is one
  // 17-bit adder.
  function automatic logic [15:0] mean(input logic [15:0] a, input logic [15:0] b);
    return 16'(({a[15], a, 1'b1} + {b[15], b, 1'b1}) >> 2);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_point <= 1'b0;
      s2_even <= 1'b0;
      s2_first <= 1'b0;
      s2_last <= 1'b0;
      s2_step_end <= 1'b0;
      s2_flush <= 1'b0;
      s2_face <= 3'd0;
      left_e_u <= 16'd0;
      left_h_v <= 16'd0;
      above_left_e_v <= 16'd0;
      above_left_h_u <= 16'd0;
      point <= 64'd0;
    end else begin
      s2_point <= s1_point;
      s2_last <= s1_last;
      s2_step_end <= s1_step_end;
      s2_flush <= s1_flush;
      if (s1_valid) begin
        s2_even <= s1_even;
        s2_first <= s1_first;
        s2_face <= s1_face;
        left_e_u <= mean(s1_e_u, above[15:0]);
        left_h_v <= mean(s1_h_v, above[63:48]);
        above_left_e_v <= above[31:16];
        above_left_h_u <= above[47:32];
        point[15:0] <= left_e_u;
        point[31:16] <= mean(above_left_e_v, above[31:16]);
        point[47:32] <= mean(above_left_h_u, above[47:32]);
        point[63:48] <= left_h_v;
      end
    end
  end

  // Pairing
  // An even point waits here for its odd partner. It goes alone when it is the
  // last point of its face, or when a sof abandons the face before the partner.
  logic        hold_valid;
  logic [63:0] hold;
  logic        hold_first;
  logic [2:0]  hold_face;
  logic        flush;

  assign flush = s2_flush & hold_valid;
  assign push = (s2_point & (!s2_even | s2_last)) | flush;
  assign push_pair = (s2_point & s2_even) ? {64'd0, point} : s2_point ? {point, hold} : {64'd0, hold};
  assign push_two = s2_point & !s2_even;
  assign push_first = (s2_point & s2_even) ? s2_first : hold_first;
  assign push_step_end = s2_point & s2_step_end;
  assign push_face = (s2_point & s2_even) ? s2_face : hold_face;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold <= 64'd0;
      hold_first <= 1'b0;
      hold_face <= 3'd0;
    end else if (clear) begin
      hold_valid <= 1'b0;
    end else if (s2_point & s2_even & !s2_last) begin
      hold_valid <= 1'b1;
      hold <= point;
      hold_first <= s2_first;
      hold_face <= s2_face;
    end else if (push) begin
      hold_valid <= 1'b0;
    end
  end

endmodule
