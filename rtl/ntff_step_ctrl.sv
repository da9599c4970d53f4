// Step control. We run the start and stop sequence, count steps and send a step
// marker through the crossbar register once the last update of a step has been
// issued. Markers are kept at least ROTATE_CYCLES apart, so the phasor unit has
// finished its rotation before the next one, and updates wait behind a held marker.
// Step done follows each step marker after the update latency.
module ntff_step_ctrl
  import ntff_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        stop,
  input  logic        armed,
  input  logic        seed_match,
  input  logic        ports_enable,

  input  logic        beat_kept,
  input  logic        step_taken,
  input  logic        step_issued,

  output logic        allow_next,
  output logic        issue_enable,
  output logic        marker_wait,
  output logic [1:0]  step_cmd,

  output logic        running,
  output logic        stopping,
  output logic [31:0] step_count,
  output logic [16:0] next_reseed,
  output logic        reseed_marker,
  output logic        step_done,
  output logic        seeds_taken,
  output logic        reseed_unarmed
);

  localparam int GAP_W = $clog2(ROTATE_CYCLES);
  localparam int DONE_W = $clog2(UPDATE_LATENCY + 1);

  logic             warmup;
  logic             partial;
  logic [2:0]       pending;
  logic             load_wait;
  logic [GAP_W-1:0] gap;
  logic [DONE_W-1:0] done_count;

  // ARMED may clear, and seed writes be taken again, only once a load marker has passed
  // the phasor units at edge 3, or a new seed could overtake it on the configuration bus.
  localparam int LOAD_DELAY = 4;
  logic [LOAD_DELAY-1:0] load_delay;

  // markers
  logic gap_clear;
  logic emit_load;
  logic emit_step;
  logic reseed;
  logic reseed_load;

  assign gap_clear = gap == '0;
  assign emit_load = (start | load_wait) & gap_clear & ports_enable;
  assign emit_step = marker_wait & gap_clear & ports_enable;
  assign reseed_marker = emit_step & reseed;
  assign reseed_load = reseed & armed & seed_match;

  always_comb begin
    step_cmd = STEP_NONE;
    if (emit_load) begin
      step_cmd = STEP_LOAD;
    end else if (emit_step) begin
      step_cmd = reseed_load ? STEP_LOAD : STEP_ROTATE;
    end
  end

  // run state
  // A step is open from its first kept beat until the beat that completes its
  // sixth face, and pending counts steps taken whose marker has not gone yet.
  logic running_next;
  logic stopping_next;
  logic partial_next;
  logic warmup_next;
  logic empty;

  // The run also counts as busy until the last marker's updates have been written and a
  // waiting load has reached the phasor units, so that a sweep or a readout after the stop
  // never meets an update in flight, and a new start never shares a load with the old run.
  assign empty = !partial & (pending == 3'd0) & (done_count == '0) & !load_wait & (load_delay == '0);

  always_comb begin
    running_next = running;
    stopping_next = stopping;
    if (start) begin
      running_next = 1'b1;
      stopping_next = 1'b0;
    end else if (stop & running) begin
      if (empty & !beat_kept) begin
        running_next = 1'b0;
        stopping_next = 1'b0;
      end else begin
        stopping_next = 1'b1;
      end
    end else if (stopping & empty) begin
      running_next = 1'b0;
      stopping_next = 1'b0;
    end
  end

  assign partial_next = !start & !step_taken & (beat_kept | partial);
  assign warmup_next = start | load_wait | (warmup & !gap_clear);
  assign allow_next = running_next & !warmup_next & !(stopping_next & !partial_next);
  assign issue_enable = running & ports_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      stopping <= 1'b0;
      partial <= 1'b0;
      warmup <= 1'b0;
      pending <= 3'd0;
      marker_wait <= 1'b0;
      load_wait <= 1'b0;
      gap <= '0;
    end else begin
      running <= running_next;
      stopping <= stopping_next;
      partial <= partial_next;
      warmup <= warmup_next;
      pending <= pending + {2'd0, step_taken} - {2'd0, emit_step};
      marker_wait <= step_issued | (marker_wait & !emit_step);
      load_wait <= (start | load_wait) & !emit_load;
      if (emit_load | emit_step) begin
        gap <= GAP_W'(ROTATE_CYCLES - 1);
      end else if (!gap_clear) begin
        gap <= gap - GAP_W'(1);
      end
    end
  end

  // Step count and reseed events
  // next_reseed is the n of the next marker that can load seeds, the one that ends step
  // n x 1024 - 1. It stops at 65,536, one past the largest SEED_STEP, so every ARM is late
  // and every reseed rotates from there on, however long the run. The reseed compare is
  // registered to keep it off the ARM check in the registers. It is one cycle old after each
  // marker, which does no harm because the next marker is ROTATE_CYCLES away.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= 32'd0;
      next_reseed <= 17'd1;
      reseed <= 1'b0;
      load_delay <= '0;
      seeds_taken <= 1'b0;
      reseed_unarmed <= 1'b0;
    end else begin
      if (start) begin
        step_count <= 32'd0;
        next_reseed <= 17'd1;
      end else if (emit_step) begin
        step_count <= step_count + 32'd1;
        if (reseed & !next_reseed[16]) begin
          next_reseed <= next_reseed + 17'd1;
        end
      end
      reseed <= step_count[9:0] == 10'h3FF;
      load_delay <= {load_delay[LOAD_DELAY-2:0], emit_load | (emit_step & reseed_load)};
      seeds_taken <= load_delay[LOAD_DELAY-1];
      reseed_unarmed <= reseed_marker & !reseed_load;
    end
  end

  // Step done
  // Markers are at least ROTATE_CYCLES apart, more than the update latency, so one
  // down counter serves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_count <= '0;
      step_done <= 1'b0;
    end else begin
      if (emit_step) begin
        done_count <= DONE_W'(UPDATE_LATENCY);
      end else if (done_count != '0) begin
        done_count <= done_count - DONE_W'(1);
      end
      step_done <= done_count == DONE_W'(1);
    end
  end

endmodule
