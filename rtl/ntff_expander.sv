// Expander. A pair of points is taken from the FIFO and issued once for every
// active frequency, eight slots a cycle (slot 4q + component). The sum index is
// BASE + k*F + f, which steps by one on every issue cycle of a face, so we load
// BASE on the first pair of a face and count from there. The bank of each slot
// comes from the face mapping, inverted at load time into one slot select per bank.
module ntff_expander
  import ntff_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic                  hold,
  input  logic [4:0]            nfreq_act,
  input  logic [6*10-1:0]       base,
  input  logic [6*24-1:0]       map,

  input  logic                  head_valid,
  input  logic [127:0]          head_pair,
  input  logic                  head_two,
  input  logic                  head_first,
  input  logic                  head_step_end,
  input  logic [2:0]            head_face,
  output logic                  pop,

  output logic                  issue,
  output logic                  step_issued,
  output logic [8*SAMPLE_W-1:0] slot_sample,
  output logic                  two,
  output logic [8*3-1:0]        bank_slot,
  output logic [FREQ_W-1:0]     freq,
  output logic [INDEX_W-1:0]    index
);

  logic cur_valid;
  logic cur_step_end;
  logic last_freq;
  logic done;

  assign last_freq = ({1'b0, freq} + 5'd1) == nfreq_act;
  assign issue = cur_valid & enable & !hold;
  assign done = issue & last_freq;
  assign pop = head_valid & (!cur_valid | done);
  assign step_issued = done & cur_step_end;

  // face configuration at the head
  logic [9:0]  head_base;
  logic [23:0] head_map;
  logic [23:0] head_bank_slot;

  always_comb begin
    head_base = base[9:0];
    head_map = map[23:0];
    for (int f = 1; f < FACES; f++) begin
      if (head_face == 3'(f)) begin
        head_base = base[10*f +: 10];
        head_map = map[24*f +: 24];
      end
    end
  end

  // The mapping is a permutation, so exactly one slot matches each bank.
  always_comb begin
    head_bank_slot = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < BANKS; s++) begin
        if (head_map[3*s +: 3] == 3'(b)) begin
          head_bank_slot[3*b +: 3] = head_bank_slot[3*b +: 3] | 3'(s);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_step_end <= 1'b0;
      slot_sample <= '0;
      two <= 1'b0;
      bank_slot <= '0;
    end else if (pop) begin
      cur_valid <= 1'b1;
      cur_step_end <= head_step_end;
      slot_sample <= head_pair;
      two <= head_two;
      bank_slot <= head_bank_slot;
    end else if (done) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
      index <= '0;
    end else begin
      if (issue) begin
        freq <= last_freq ? '0 : freq + FREQ_W'(1);
      end
      if (pop & head_first) begin
        index <= head_base;
      end else if (issue) begin
        index <= index + INDEX_W'(1);
      end
    end
  end

endmodule
