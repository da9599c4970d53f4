// Point FIFO: eight entries of one point pair each, so 16 points
module ntff_point_fifo #(
  parameter int WIDTH = 134
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = 8;

  // The averager reserves an entry before it pushes, so there is no full flag.
  logic [WIDTH-1:0] entry [DEPTH];
  logic [2:0]       write_ptr;
  logic [2:0]       read_ptr;
  logic [3:0]       count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else if (push) begin
      entry[write_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  assign head_valid = count != 4'd0;
  assign head_data = entry[read_ptr];

endmodule
