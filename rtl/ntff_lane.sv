// Bank lane: multiplies each update's sample by its phasor, scales the product and
// read-modify-writes the complex sum in the bank's two SRAMs. A read latched at edge 9
// misses the writes of the three updates ahead of it, so we keep those three written
// values with their indices and add to the youngest match instead of the read data.
// Readouts enter at the address register, add zero and return the sum. A plain readout
// writes nothing, and a read-and-clear writes zero.
module ntff_lane
  import ntff_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bist_mode,
  input  logic [4:0]          scale,

  // update, from the partition input register
  input  logic                upd_valid,
  input  logic [INDEX_W-1:0]  upd_index,
  input  logic [SAMPLE_W-1:0] upd_sample,
  input  logic [PHASOR_W-1:0] phasor_re,
  input  logic [PHASOR_W-1:0] phasor_im,

  // readout
  input  logic                rdq_valid,
  input  logic                rdq_clear,
  input  logic                rdq_silent,
  input  logic [INDEX_W-1:0]  rdq_index,

  // SRAM pair
  output logic                sram_read_en,
  output logic [INDEX_W-1:0]  sram_read_addr,
  input  logic [SUM_W-1:0]    sram_read_re,
  input  logic [SUM_W-1:0]    sram_read_im,
  output logic                sram_write_en,
  output logic [INDEX_W-1:0]  sram_write_addr,
  output logic [SUM_W-1:0]    sram_write_re,
  output logic [SUM_W-1:0]    sram_write_im,

  // results
  output logic                rsp_valid,
  output logic [2*SUM_W-1:0]  rsp_data,
  output logic                ovf
);

  localparam int PARTIAL_W = SAMPLE_W + 9;
  localparam int PRODUCT_W = SAMPLE_W + PHASOR_W;
  localparam logic signed [SUM_W-1:0] SUM_MAX = {1'b0, {(SUM_W - 1){1'b1}}};
  localparam logic signed [SUM_W-1:0] SUM_MIN = {1'b1, {(SUM_W - 1){1'b0}}};

  // shift and clamp of the rounded product, clamp flag in bit SUM_W
  function automatic logic [SUM_W:0] scale_product(input logic signed [PRODUCT_W-1:0] biased,
                                                   input logic [4:0] amount);
    logic signed [PRODUCT_W-1:0] shifted;

    shifted = biased >>> amount;
    if (shifted[PRODUCT_W-1:SUM_W-1] == '0 || shifted[PRODUCT_W-1:SUM_W-1] == '1) begin
      return {1'b0, shifted[SUM_W-1:0]};
    end
    return {1'b1, shifted[PRODUCT_W-1] ? SUM_MIN : SUM_MAX};
  endfunction

  // Local copy of the static SCALE. The rounding half 2^(scale-1) goes into the final
  // add of the multiplier, so that edge 6 holds only the shift and the clamp.
  logic [4:0]                  shift;
  logic signed [PRODUCT_W-1:0] half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else begin
      shift <= scale;
    end
  end

  assign half = (PRODUCT_W'(1) << shift) >> 1;

  // edge 3: phasor read
  logic                       operand_valid;
  logic [INDEX_W-1:0]         operand_index;
  logic signed [SAMPLE_W-1:0] operand_sample;
  logic [PHASOR_W-1:0]        operand_re;
  logic [PHASOR_W-1:0]        operand_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_index <= '0;
      operand_sample <= '0;
      operand_re <= '0;
      operand_im <= '0;
    end else begin
      operand_valid <= upd_valid;
      operand_index <= upd_index;
      operand_sample <= upd_sample;
      operand_re <= phasor_re;
      operand_im <= phasor_im;
    end
  end

  // edge 4: 16x9 partial products, low phasor bits unsigned
  logic                        partial_valid;
  logic [INDEX_W-1:0]          partial_index;
  logic signed [PARTIAL_W-1:0] partial_re_low;
  logic signed [PARTIAL_W-1:0] partial_re_high;
  logic signed [PARTIAL_W-1:0] partial_im_low;
  logic signed [PARTIAL_W-1:0] partial_im_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_index <= '0;
      partial_re_low <= '0;
      partial_re_high <= '0;
      partial_im_low <= '0;
      partial_im_high <= '0;
    end else begin
      partial_valid <= operand_valid;
      partial_index <= operand_index;
      partial_re_low <= PARTIAL_W'(operand_sample) * PARTIAL_W'(signed'({1'b0, operand_re[8:0]}));
      partial_re_high <= PARTIAL_W'(operand_sample) * PARTIAL_W'(signed'(operand_re[PHASOR_W-1:9]));
      partial_im_low <= PARTIAL_W'(operand_sample) * PARTIAL_W'(signed'({1'b0, operand_im[8:0]}));
      partial_im_high <= PARTIAL_W'(operand_sample) * PARTIAL_W'(signed'(operand_im[PHASOR_W-1:9]));
    end
  end

  // edge 5: products plus the rounding half, which cannot overflow 34 bits
  logic                        product_valid;
  logic [INDEX_W-1:0]          product_index;
  logic signed [PRODUCT_W-1:0] product_re;
  logic signed [PRODUCT_W-1:0] product_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_index <= '0;
      product_re <= '0;
      product_im <= '0;
    end else begin
      product_valid <= partial_valid;
      product_index <= partial_index;
      product_re <= (PRODUCT_W'(partial_re_high) <<< 9) + PRODUCT_W'(partial_re_low) + half;
      product_im <= (PRODUCT_W'(partial_im_high) <<< 9) + PRODUCT_W'(partial_im_low) + half;
    end
  end

  // edge 6: scale
  logic [SUM_W:0]     scaled_re_clamp;
  logic [SUM_W:0]     scaled_im_clamp;
  logic               scaled_valid;
  logic [INDEX_W-1:0] scaled_index;
  logic [SUM_W-1:0]   scaled_re;
  logic [SUM_W-1:0]   scaled_im;
  logic               scaled_clamp;

  assign scaled_re_clamp = scale_product(product_re, shift);
  assign scaled_im_clamp = scale_product(product_im, shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_index <= '0;
      scaled_re <= '0;
      scaled_im <= '0;
      scaled_clamp <= 1'b0;
    end else begin
      scaled_valid <= product_valid;
      scaled_index <= product_index;
      scaled_re <= scaled_re_clamp[SUM_W-1:0];
      scaled_im <= scaled_im_clamp[SUM_W-1:0];
      scaled_clamp <= scaled_re_clamp[SUM_W] || scaled_im_clamp[SUM_W];
    end
  end

  // edge 7: spare stage
  logic               spare_valid;
  logic [INDEX_W-1:0] spare_index;
  logic [SUM_W-1:0]   spare_re;
  logic [SUM_W-1:0]   spare_im;
  logic               spare_clamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_index <= '0;
      spare_re <= '0;
      spare_im <= '0;
      spare_clamp <= 1'b0;
    end else begin
      spare_valid <= scaled_valid;
      spare_index <= scaled_index;
      spare_re <= scaled_re;
      spare_im <= scaled_im;
      spare_clamp <= scaled_clamp;
    end
  end

  // edge 8: SRAM address register
  // The top never puts a readout in the same slot as an update, so the readout simply
  // takes the register when it is valid.
  logic               address_valid;
  logic               address_readout;
  logic               address_clear;
  logic               address_silent;
  logic [INDEX_W-1:0] address_index;
  logic [SUM_W-1:0]   address_re;
  logic [SUM_W-1:0]   address_im;
  logic               address_clamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_readout <= 1'b0;
      address_clear <= 1'b0;
      address_silent <= 1'b0;
      address_index <= '0;
      address_re <= '0;
      address_im <= '0;
      address_clamp <= 1'b0;
    end else begin
      address_valid <= (rdq_valid || spare_valid) && !bist_mode;
      address_readout <= rdq_valid;
      address_clear <= rdq_valid && rdq_clear;
      address_silent <= rdq_valid && rdq_silent;
      address_index <= rdq_valid ? rdq_index : spare_index;
      address_re <= rdq_valid ? '0 : spare_re;
      address_im <= rdq_valid ? '0 : spare_im;
      address_clamp <= !rdq_valid && spare_clamp;
    end
  end

  assign sram_read_en = address_valid;
  assign sram_read_addr = address_index;

  // edge 9: SRAM latches the read
  logic               latch_valid;
  logic               latch_readout;
  logic               latch_clear;
  logic               latch_silent;
  logic [INDEX_W-1:0] latch_index;
  logic [SUM_W-1:0]   latch_re;
  logic [SUM_W-1:0]   latch_im;
  logic               latch_clamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latch_valid <= 1'b0;
      latch_readout <= 1'b0;
      latch_clear <= 1'b0;
      latch_silent <= 1'b0;
      latch_index <= '0;
      latch_re <= '0;
      latch_im <= '0;
      latch_clamp <= 1'b0;
    end else begin
      latch_valid <= address_valid;
      latch_readout <= address_readout;
      latch_clear <= address_clear;
      latch_silent <= address_silent;
      latch_index <= address_index;
      latch_re <= address_re;
      latch_im <= address_im;
      latch_clamp <= address_clamp;
    end
  end

  // edge 10: capture the read data and register the forwarding choice
  logic               capture_valid;
  logic               capture_readout;
  logic               capture_clear;
  logic               capture_silent;
  logic [INDEX_W-1:0] capture_index;
  logic [SUM_W-1:0]   capture_re;
  logic [SUM_W-1:0]   capture_im;
  logic               capture_clamp;
  logic [SUM_W-1:0]   stored_re;
  logic [SUM_W-1:0]   stored_im;
  logic               forward_result;
  logic               forward_first;
  logic               forward_second;
  logic               forward_memory;

  // result stage and written history
  logic               result_valid;
  logic               result_readout;
  logic               result_clear;
  logic               result_silent;
  logic [INDEX_W-1:0] result_index;
  logic [SUM_W-1:0]   result_re;
  logic [SUM_W-1:0]   result_im;
  logic               result_clamp;
  logic               result_saturated;
  logic               first_valid;
  logic [INDEX_W-1:0] first_index;
  logic [SUM_W-1:0]   first_re;
  logic [SUM_W-1:0]   first_im;
  logic [SUM_W-1:0]   second_re;
  logic [SUM_W-1:0]   second_im;

  // The compares look one cycle ahead. By the next edge the capture stage moves into the
  // result register, the result register into the first history entry and that entry
  // into the second, so the latch stage is compared with capture, result and first.
  // A clear in the capture stage will write zero, so a match on it selects nothing and
  // the sum starts from zero.
  logic capture_writes;
  logic result_writes;
  logic match_capture;
  logic match_result;
  logic match_first;

  assign capture_writes = capture_valid && (!capture_readout || capture_clear);
  assign result_writes = result_valid && (!result_readout || result_clear);
  assign match_capture = capture_writes && capture_index == latch_index;
  assign match_result = result_writes && result_index == latch_index;
  assign match_first = first_valid && first_index == latch_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_readout <= 1'b0;
      capture_clear <= 1'b0;
      capture_silent <= 1'b0;
      capture_index <= '0;
      capture_re <= '0;
      capture_im <= '0;
      capture_clamp <= 1'b0;
      stored_re <= '0;
      stored_im <= '0;
      forward_result <= 1'b0;
      forward_first <= 1'b0;
      forward_second <= 1'b0;
      forward_memory <= 1'b0;
    end else begin
      capture_valid <= latch_valid;
      capture_readout <= latch_readout;
      capture_clear <= latch_clear;
      capture_silent <= latch_silent;
      capture_index <= latch_index;
      capture_re <= latch_re;
      capture_im <= latch_im;
      capture_clamp <= latch_clamp;
      stored_re <= sram_read_re;
      stored_im <= sram_read_im;
      forward_result <= match_capture && !capture_clear;
      forward_first <= !match_capture && match_result;
      forward_second <= !match_capture && !match_result && match_first;
      forward_memory <= !match_capture && !match_result && !match_first;
    end
  end

  // edge 11: forward select, add and saturate
  logic [SUM_W-1:0] base_re;
  logic [SUM_W-1:0] base_im;
  logic [SUM_W:0]   total_re;
  logic [SUM_W:0]   total_im;
  logic             saturate_re;
  logic             saturate_im;
  logic [SUM_W-1:0] written_re;
  logic [SUM_W-1:0] written_im;

  assign base_re = ({SUM_W{forward_result}} & result_re)
                 | ({SUM_W{forward_first}} & first_re)
                 | ({SUM_W{forward_second}} & second_re)
                 | ({SUM_W{forward_memory}} & stored_re);
  assign base_im = ({SUM_W{forward_result}} & result_im)
                 | ({SUM_W{forward_first}} & first_im)
                 | ({SUM_W{forward_second}} & second_im)
                 | ({SUM_W{forward_memory}} & stored_im);

  assign total_re = {base_re[SUM_W-1], base_re} + {capture_re[SUM_W-1], capture_re};
  assign total_im = {base_im[SUM_W-1], base_im} + {capture_im[SUM_W-1], capture_im};
  assign saturate_re = total_re[SUM_W] != total_re[SUM_W-1];
  assign saturate_im = total_im[SUM_W] != total_im[SUM_W-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_readout <= 1'b0;
      result_clear <= 1'b0;
      result_silent <= 1'b0;
      result_index <= '0;
      result_re <= '0;
      result_im <= '0;
      result_clamp <= 1'b0;
      result_saturated <= 1'b0;
    end else begin
      result_valid <= capture_valid;
      result_readout <= capture_readout;
      result_clear <= capture_clear;
      result_silent <= capture_silent;
      result_index <= capture_index;
      result_re <= saturate_re ? (total_re[SUM_W] ? SUM_MIN : SUM_MAX) : total_re[SUM_W-1:0];
      result_im <= saturate_im ? (total_im[SUM_W] ? SUM_MIN : SUM_MAX) : total_im[SUM_W-1:0];
      result_clamp <= capture_clamp;
      result_saturated <= saturate_re || saturate_im;
    end
  end

  // edge 12: bank write, the history keeps what was written
  assign written_re = result_clear ? '0 : result_re;
  assign written_im = result_clear ? '0 : result_im;
  assign sram_write_en = result_writes;
  assign sram_write_addr = result_index;
  assign sram_write_re = written_re;
  assign sram_write_im = written_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_index <= '0;
      first_re <= '0;
      first_im <= '0;
      second_re <= '0;
      second_im <= '0;
    end else begin
      first_valid <= result_writes;
      first_index <= result_index;
      first_re <= written_re;
      first_im <= written_im;
      second_re <= first_re;
      second_im <= first_im;
    end
  end


  // partition output register
  // ovf pulses for one cycle, the cycle after the clamped sum is in the result register.
  // A readout adds zero and never clamps, so it is left out of ovf to keep an unwritten
  // word of a clear sweep from making ovf unknown in simulation.
  logic responding;

  assign responding = result_valid && result_readout && !result_silent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_data <= '0;
      ovf <= 1'b0;
    end else begin
      rsp_valid <= responding;
      if (responding) begin
        rsp_data <= {result_im, result_re};
      end
      ovf <= result_valid && !result_readout && (result_clamp || result_saturated);
    end
  end

endmodule
