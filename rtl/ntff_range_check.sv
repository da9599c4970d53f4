// Serial check that BASE + ceil((C-1)(R-1)/2) x F - 1 stays within the bank for every face.
// It reruns after each write of GEOM, BASE or NFREQ_ACT and takes 15 cycles a face, using one
// shift-and-add multiplier for (C-1)(R-1) and then for pairs x F. Values saturate at 4,095,
// far above the 1,024 limit, so a 12-bit accumulator is enough.
module ntff_range_check
  import ntff_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  restart,
  input  logic [FACES*9-1:0]    geom_cols,
  input  logic [FACES*9-1:0]    geom_rows,
  input  logic [FACES*10-1:0]   base,
  input  logic [4:0]            nfreq_act,
  output logic                  busy,
  output logic                  range_bad
);

  localparam int WIDTH = 12;
  localparam logic [WIDTH-1:0] SATURATED = '1;

  // steps 0-7 multiply by R-1, 8 halves, 9-13 multiply by F, 14 compares
  localparam logic [3:0] STEP_HALVE = 4'd8;
  localparam logic [3:0] STEP_LAST = 4'd14;

  logic [2:0]       face;
  logic [3:0]       step;
  logic [WIDTH-1:0] accumulator;
  logic [WIDTH-1:0] pairs;

  logic [8:0]       cols;
  logic [8:0]       rows;
  logic [9:0]       face_base;
  logic [7:0]       cols_minus_one;
  logic [7:0]       rows_minus_one;
  logic             multiplier_bit;
  logic [WIDTH-1:0] operand;
  logic [WIDTH+1:0] sum;
  logic [WIDTH-1:0] accumulator_next;
  logic [WIDTH:0]   index_end;

  // selected face
  always_comb begin
    cols = '0;
    rows = '0;
    face_base = '0;
    for (int f = 0; f < FACES; f++) begin
      if (face == 3'(f)) begin
        cols = geom_cols[9*f +: 9];
        rows = geom_rows[9*f +: 9];
        face_base = base[10*f +: 10];
      end
    end
  end

  assign cols_minus_one = 8'(cols - 9'd1);
  assign rows_minus_one = 8'(rows - 9'd1);

  // shift-and-add step, most significant multiplier bit first
  always_comb begin
    if (step < STEP_HALVE) begin
      multiplier_bit = rows_minus_one[3'd7 - step[2:0]];
      operand = WIDTH'(cols_minus_one);
    end else begin
      multiplier_bit = nfreq_act[3'd4 - 3'(step - 4'd9)];
      operand = pairs;
    end
  end

  assign sum = {1'b0, accumulator, 1'b0} + (multiplier_bit ? (WIDTH+2)'(operand) : '0);
  assign accumulator_next = (sum > (WIDTH+2)'(SATURATED)) ? SATURATED : sum[WIDTH-1:0];

  // one past the face's last sum index
  assign index_end = (WIDTH+1)'(accumulator) + (WIDTH+1)'(face_base);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      range_bad <= 1'b0;
      face <= '0;
      step <= '0;
      accumulator <= '0;
      pairs <= '0;
    end else if (restart) begin
      busy <= 1'b1;
      range_bad <= 1'b0;
      face <= '0;
      step <= '0;
      accumulator <= '0;
    end else if (busy) begin
      if (step == STEP_HALVE) begin
        pairs <= (accumulator >> 1) + WIDTH'(accumulator[0]);
        accumulator <= '0;
        step <= step + 4'd1;
      end else if (step == STEP_LAST) begin
        if (index_end > (WIDTH+1)'(1024)) begin
          range_bad <= 1'b1;
        end
        accumulator <= '0;
        step <= '0;
        face <= face + 3'd1;
        if (face == 3'(FACES - 1)) begin
          busy <= 1'b0;
        end
      end else begin
        accumulator <= accumulator_next;
        step <= step + 4'd1;
      end
    end
  end

endmodule
