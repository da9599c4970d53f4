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
  localparam int SLICES = 8;
  localparam int SLICE_W = (WIDTH + SLICES - 1) / SLICES;

  // The averager reserves an entry before it pushes, so there is no full flag. The head is a
  // register of its own, so that the read pointer's select over the entries ends there and
  // not in the expander's cycle. Every push goes through the entries, so that the expander's
  // pop never reaches the entries' enables. The head adds one place, which the reservations
  // never use.
  logic [WIDTH-1:0]  entry [DEPTH];
  logic [2:0]        write_ptr;
  logic [3:0]        count;
  logic              stored;
  logic [SLICES-1:0] from_store;
  logic [WIDTH-1:0]  store_head;

  // The read pointer is one-hot, and it and the head's valid flag are held once for every slice
  // of the head. Each copy then selects about 17 bits of the eight entries, and the expander's
  // pop reaches eight gates instead of every bit of the head. A single binary pointer drove
  // 1,072 mux inputs through weak fanout buffers. The copies are equal, and keep stops synthesis
  // from merging them.
  (* keep *) logic [DEPTH-1:0]  read_sel [SLICES];
  (* keep *) logic [SLICES-1:0] slice_valid;

  assign stored = count != 4'd0;
  assign head_valid = slice_valid[0];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      from_store[s] = (!slice_valid[s] || pop) && stored;
    end
  end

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
      count <= 4'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, from_store[0]};
    end
  end

  // read pointer copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        read_sel[s] <= DEPTH'(1);
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (from_store[s]) begin
          read_sel[s] <= {read_sel[s][DEPTH-2:0], read_sel[s][DEPTH-1]};
        end
      end
    end
  end

  // entry at the read pointer
  always_comb begin
    store_head = '0;
    for (int b = 0; b < WIDTH; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        store_head[b] = store_head[b] | (read_sel[b / SLICE_W][i] & entry[i][b]);
      end
    end
  end

  // head register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= '0;
      head_data <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (!slice_valid[s] || pop) begin
          slice_valid[s] <= stored;
        end
      end
      for (int b = 0; b < WIDTH; b++) begin
        if (from_store[b / SLICE_W]) begin
          head_data[b] <= store_head[b];
        end
      end
    end
  end

endmodule
