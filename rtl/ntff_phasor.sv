// Phasor tables and rotator. For every frequency we hold the current E and H phasors,
// the next ones, the step phasor and the seeds, each table behind its own clock gates.
// A step marker copies next (rotate) or the seeds (load) into current. The rotator then
// computes next = current x step for all 2*NFREQ phasors with one pipelined multiplier,
// one partial product a cycle.
module ntff_phasor
  import ntff_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cfg_valid,
  input  logic [6:0]            cfg_addr,
  input  logic [PHASOR_W-1:0]   cfg_data,
  input  logic [1:0]            step_cmd,
  input  logic [2*FREQ_W-1:0]   read_freq,
  input  logic [1:0]            read_h,
  output logic [2*PHASOR_W-1:0] read_re,
  output logic [2*PHASOR_W-1:0] read_im
);

  // Words of a phasor pair are numbered {h, imaginary}: E re, E im, H re, H im.
  localparam int WORDS = 4;
  localparam int CONFIG_WORDS = 6;
  localparam int SEED_BASE = int'(TABLE_SEED_E_RE);
  localparam int PRODUCTS = 8 * NFREQ;
  localparam int COUNT_W = $clog2(PRODUCTS);
  localparam int SELECT_W = COUNT_W - 3;
  localparam int PRODUCT_W = 2 * PHASOR_W;
  localparam int ACC_W = PRODUCT_W + 1;
  localparam int PARTIAL_W = PHASOR_W + 9;
  localparam logic signed [PHASOR_W-1:0] PHASOR_MAX = {1'b0, {(PHASOR_W - 1){1'b1}}};
  localparam logic signed [PHASOR_W-1:0] PHASOR_MIN = {1'b1, {(PHASOR_W - 1){1'b0}}};
  localparam logic signed [ACC_W-1:0] ROUND = ACC_W'(1) <<< 15;

  logic [PHASOR_W-1:0] config_table [NFREQ][CONFIG_WORDS];
  logic [PHASOR_W-1:0] current_table [NFREQ][WORDS];
  logic [PHASOR_W-1:0] next_table [NFREQ][WORDS];

  // rotator write port
  logic                  write_valid;
  logic [SELECT_W-1:0]   write_freq;
  logic [1:0]            write_word;
  logic [PHASOR_W-1:0]   write_value;

  // configuration words
  for (genvar k = 0; k < NFREQ; k++) begin : g_freq
    for (genvar t = 0; t < CONFIG_WORDS; t++) begin : g_config
      logic                enable;
      logic                gated_clk;
      logic [PHASOR_W-1:0] value;

      assign enable = cfg_valid && cfg_addr == {3'(t), FREQ_W'(k)};

      ntff_clock_gate u_gate (
        .clk      (clk),
        .enable   (enable),
        .test_en  (scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= cfg_data;
        end
      end

      assign config_table[k][t] = value;
    end

    // next phasors, one word per rotator result
    for (genvar w = 0; w < WORDS; w++) begin : g_next
      logic                enable;
      logic                gated_clk;
      logic [PHASOR_W-1:0] value;

      assign enable = write_valid && write_freq == SELECT_W'(k) && write_word == 2'(w);

      ntff_clock_gate u_gate (
        .clk      (clk),
        .enable   (enable),
        .test_en  (scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= write_value;
        end
      end

      assign next_table[k][w] = value;
    end
  end

  // current phasors, replaced at a step marker
  logic marker;
  logic load;
  logic current_clk;

  assign load = step_cmd == STEP_LOAD;
  assign marker = step_cmd == STEP_ROTATE || load;

  ntff_clock_gate u_current_gate (
    .clk      (clk),
    .enable   (marker),
    .test_en  (scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < NFREQ; k++) begin
        for (int w = 0; w < WORDS; w++) begin
          current_table[k][w] <= '0;
        end
      end
    end else begin
      for (int k = 0; k < NFREQ; k++) begin
        for (int w = 0; w < WORDS; w++) begin
          current_table[k][w] <= load ? config_table[k][SEED_BASE + w] : next_table[k][w];
        end
      end
    end
  end

  // lane read ports
  always_comb begin
    read_re = '0;
    read_im = '0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < NFREQ; k++) begin
        if (read_freq[lane*FREQ_W +: FREQ_W] == FREQ_W'(k)) begin
          read_re[lane*PHASOR_W +: PHASOR_W] |= current_table[k][{read_h[lane], 1'b0}];
          read_im[lane*PHASOR_W +: PHASOR_W] |= current_table[k][{read_h[lane], 1'b1}];
        end
      end
    end
  end

  // sequencer
  // The count is {frequency, h, phase}. Phases 0 to 3 form a*c, b*d, a*d and b*c for
  // current a + jb and step c + jd.
  logic                rotate_busy;
  logic [COUNT_W-1:0]  rotate_count;
  logic [SELECT_W-1:0] count_freq;
  logic                count_h;
  logic [1:0]          count_phase;

  assign count_freq = rotate_count[COUNT_W-1:3];
  assign count_h = rotate_count[2];
  assign count_phase = rotate_count[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_busy <= 1'b0;
      rotate_count <= '0;
    end else if (marker) begin
      rotate_busy <= 1'b1;
      rotate_count <= '0;
    end else if (rotate_busy) begin
      if (rotate_count == COUNT_W'(PRODUCTS - 1)) begin
        rotate_busy <= 1'b0;
        rotate_count <= '0;
      end else begin
        rotate_count <= rotate_count + 1'b1;
      end
    end
  end

  // operand select
  logic [PHASOR_W-1:0] current_select;
  logic [PHASOR_W-1:0] step_select;
  logic [2:0]          step_word;

  assign step_word = (count_phase[0] ^ count_phase[1]) ? TABLE_STEP_IM : TABLE_STEP_RE;

  always_comb begin
    current_select = '0;
    step_select = '0;
    for (int k = 0; k < NFREQ; k++) begin
      if (count_freq == SELECT_W'(k)) begin
        current_select |= current_table[k][{count_h, count_phase[0]}];
        step_select |= config_table[k][step_word];
      end
    end
  end

  logic                       operand_valid;
  logic [SELECT_W-1:0]        operand_freq;
  logic                       operand_h;
  logic [1:0]                 operand_phase;
  logic signed [PHASOR_W-1:0] operand_x;
  logic [PHASOR_W-1:0]        operand_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_freq <= '0;
      operand_h <= 1'b0;
      operand_phase <= '0;
      operand_x <= '0;
      operand_y <= '0;
    end else begin
      operand_valid <= rotate_busy;
      operand_freq <= count_freq;
      operand_h <= count_h;
      operand_phase <= count_phase;
      operand_x <= current_select;
      operand_y <= step_select;
    end
  end

  // multiply, first half: two 18x9 partial products
  logic                        partial_valid;
  logic [SELECT_W-1:0]         partial_freq;
  logic                        partial_h;
  logic [1:0]                  partial_phase;
  logic signed [PARTIAL_W-1:0] partial_low;
  logic signed [PARTIAL_W-1:0] partial_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_freq <= '0;
      partial_h <= 1'b0;
      partial_phase <= '0;
      partial_low <= '0;
      partial_high <= '0;
    end else begin
      partial_valid <= operand_valid;
      partial_freq <= operand_freq;
      partial_h <= operand_h;
      partial_phase <= operand_phase;
      partial_low <= PARTIAL_W'(operand_x) * PARTIAL_W'(signed'({1'b0, operand_y[8:0]}));
      partial_high <= PARTIAL_W'(operand_x) * PARTIAL_W'(signed'(operand_y[PHASOR_W-1:9]));
    end
  end

  // multiply, second half
  logic                        product_valid;
  logic [SELECT_W-1:0]         product_freq;
  logic                        product_h;
  logic [1:0]                  product_phase;
  logic signed [PRODUCT_W-1:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_freq <= '0;
      product_h <= 1'b0;
      product_phase <= '0;
      product <= '0;
    end else begin
      product_valid <= partial_valid;
      product_freq <= partial_freq;
      product_h <= partial_h;
      product_phase <= partial_phase;
      product <= (PRODUCT_W'(partial_high) <<< 9) + PRODUCT_W'(partial_low);
    end
  end

  // accumulate: round + a*c - b*d, then round + a*d + b*c
  logic signed [ACC_W-1:0] accumulator;
  logic signed [ACC_W-1:0] term;

  assign term = product_phase == 2'd1 ? -ACC_W'(product) : ACC_W'(product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      write_valid <= 1'b0;
      write_freq <= '0;
      write_word <= '0;
    end else begin
      if (product_valid) begin
        accumulator <= (product_phase[0] ? accumulator : ROUND) + term;
      end
      write_valid <= product_valid && product_phase[0];
      write_freq <= product_freq;
      write_word <= {product_h, product_phase[1]};
    end
  end

  // floor of the sum over 2^16, clamped to the phasor range
  logic in_range;

  assign in_range = accumulator[ACC_W-1:PHASOR_W+15] == '0 || accumulator[ACC_W-1:PHASOR_W+15] == '1;

  always_comb begin
    if (in_range) begin
      write_value = accumulator[PHASOR_W+15:16];
    end else if (accumulator[ACC_W-1]) begin
      write_value = PHASOR_MIN;
    end else begin
      write_value = PHASOR_MAX;
    end
  end

endmodule
