// Memory BIST control for the row buffers' March engine and the four partition engines. A
// partition's done flag still shows the previous test for a few cycles after a start, so we
// count an engine as done only once its flag has been low since the start.
module ntff_mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,
  input  logic        mbist_start,

  // row buffers
  output logic        rb_bist_read_en,
  output logic [7:0]  rb_bist_read_addr,
  output logic        rb_bist_write_en,
  output logic [7:0]  rb_bist_write_addr,
  output logic [31:0] rb_bist_write_data,
  input  logic [63:0] rb_bist_read_data,

  // partitions
  output logic        bist_start,
  input  logic [3:0]  part_bist_done,
  input  logic [3:0]  part_bist_fail,

  output logic        mbist_done,
  output logic        mbist_fail
);

  logic       start_level;
  logic       tested;
  logic       march_done;
  logic       march_fail;
  logic [4:0] engine_done;
  logic [4:0] engine_fail;
  logic [4:0] engine_cleared;

  // start pulse on a rising mbist_start in BIST mode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_level <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      start_level <= mbist_en && mbist_start;
      bist_start <= mbist_en && mbist_start && !start_level;
    end
  end

  ntff_march #(
    .DEPTH (256),
    .COUNT (2)
  ) u_march (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (bist_start),
    .done            (march_done),
    .fail            (march_fail),
    .bist_read_en    (rb_bist_read_en),
    .bist_read_addr  (rb_bist_read_addr),
    .bist_write_en   (rb_bist_write_en),
    .bist_write_addr (rb_bist_write_addr),
    .bist_write_data (rb_bist_write_data),
    .read_data       (rb_bist_read_data)
  );

  assign engine_done = {part_bist_done, march_done};
  assign engine_fail = {part_bist_fail, march_fail};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tested <= 1'b0;
      engine_cleared <= '0;
    end else if (!mbist_en) begin
      tested <= 1'b0;
      engine_cleared <= '0;
    end else if (bist_start) begin
      tested <= 1'b1;
      engine_cleared <= '0;
    end else begin
      engine_cleared <= engine_cleared | ~engine_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= mbist_en && tested && &(engine_cleared & engine_done);
      mbist_fail <= mbist_en && tested && &(engine_cleared & engine_done) && |engine_fail;
    end
  end

endmodule
