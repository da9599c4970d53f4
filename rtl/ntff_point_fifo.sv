// Point FIFO: eight entries of one point pair each, so 16 points, behind a head register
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

  // The averager reserves an entry before it pushes, so there is no full flag. The head is a
  // register of its own, so that the read pointer's select over the entries ends there and
  // not in the expander's cycle. Every push goes through the entries, so that the expander's
  // pop never reaches the entries' enables. The head adds one place, which the reservations
  // never use.
  logic [WIDTH-1:0] entry [DEPTH];
  logic [2:0]       write_ptr;
  logic [2:0]       read_ptr;
  logic [3:0]       count;
  logic             head_load;
  logic             from_store;

  assign head_load = !head_valid || pop;
  assign from_store = head_load && count != 4'd0;

  // stored entries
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
      if (from_store) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, from_store};
    end
  end

  // head register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_data <= '0;
    end else if (head_load) begin
      head_valid <= from_store;
      if (from_store) begin
        head_data <= entry[read_ptr];
      end
    end
  end

endmodule
