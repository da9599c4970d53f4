// March C- memory test for COUNT two-port SRAMs of one depth, run in parallel.
// Each read-and-write element is pipelined: the read of one address goes out on port A
// together with the write of the address before it on port B, so the two never meet
// on one word. A read is latched by the macros one edge after the engine registers it,
// and the data is compared one cycle later, a byte at a time, so that the compare
// flops can sit beside their macro.
module ntff_march #(
  parameter  int DEPTH  = 1024,
  parameter  int COUNT  = 4,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  output logic               done,
  output logic               fail,
  output logic               bist_read_en,
  output logic [ADDR_W-1:0]  bist_read_addr,
  output logic               bist_write_en,
  output logic [ADDR_W-1:0]  bist_write_addr,
  output logic [31:0]        bist_write_data,
  input  logic [COUNT*32-1:0] read_data
);

  localparam int BYTES = COUNT * 4;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic              start_seen;
  logic              running;
  logic [2:0]        element;
  logic [ADDR_W:0]   step;
  logic              write_ones;
  logic              read_expect;
  logic              check_valid;
  logic              check_expect;
  logic              captured_valid;
  logic              captured_expect;
  logic [COUNT*32-1:0] captured;
  logic [BYTES-1:0]  mismatch;
  logic [3:0]        draining;

  // element table: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic              has_read;
  logic              has_write;
  logic              descending;
  logic              expect_ones;
  logic              write_value;
  logic [ADDR_W:0]   last_step;

  assign has_read = element != 3'd0;
  assign has_write = element != LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign expect_ones = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign last_step = (has_read && has_write) ? (ADDR_W + 1)'(DEPTH) : (ADDR_W + 1)'(DEPTH - 1);

  // addresses
  logic [ADDR_W-1:0] read_position;
  logic [ADDR_W-1:0] write_position;
  logic [ADDR_W-1:0] step_address;
  logic [ADDR_W-1:0] previous_address;
  logic              start_pulse;
  logic              finishing;

  assign step_address = step[ADDR_W-1:0];
  assign previous_address = step_address - 1'b1;
  assign read_position = descending ? ADDR_W'(DEPTH - 1) - step_address : step_address;
  assign write_position = descending ? ADDR_W'(DEPTH - 1) - previous_address :
                          (has_read ? previous_address : step_address);
  assign start_pulse = start && !start_seen;
  assign finishing = running && step == last_step && element == LAST_ELEMENT;

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      running <= 1'b0;
      element <= 3'd0;
      step <= '0;
    end else begin
      start_seen <= start;
      if (start_pulse) begin
        running <= 1'b1;
        element <= 3'd0;
        step <= '0;
      end else if (running) begin
        if (step == last_step) begin
          step <= '0;
          if (element == LAST_ELEMENT) begin
            running <= 1'b0;
          end else begin
            element <= element + 3'd1;
          end
        end else begin
          step <= step + 1'b1;
        end
      end
    end
  end

  // memory ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_en <= 1'b0;
      bist_read_addr <= '0;
      bist_write_en <= 1'b0;
      bist_write_addr <= '0;
      write_ones <= 1'b0;
      read_expect <= 1'b0;
    end else begin
      bist_read_en <= running && has_read && step != (ADDR_W + 1)'(DEPTH);
      bist_read_addr <= read_position;
      bist_write_en <= running && has_write && (!has_read || step != '0);
      bist_write_addr <= write_position;
      write_ones <= write_value;
      read_expect <= expect_ones;
    end
  end

  assign bist_write_data = {32{write_ones}};

  // compare
  // Read data is registered before the compare: the macro's clock-to-output leaves too
  // little of the cycle for the byte compares once the SRAM clock arrives late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_expect <= 1'b0;
      captured_valid <= 1'b0;
      captured_expect <= 1'b0;
      captured <= '0;
      mismatch <= '0;
    end else begin
      check_valid <= bist_read_en;
      check_expect <= read_expect;
      captured_valid <= check_valid;
      captured_expect <= check_expect;
      captured <= read_data;
      for (int i = 0; i < BYTES; i++) begin
        mismatch[i] <= captured_valid && captured[8*i +: 8] != {8{captured_expect}};
      end
    end
  end

  // result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= '0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      draining <= {draining[2:0], finishing};
      if (start_pulse) begin
        done <= 1'b0;
        fail <= 1'b0;
      end else begin
        done <= done || draining[3];
        fail <= fail || (|mismatch);
      end
    end
  end

endmodule
