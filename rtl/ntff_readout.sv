// Readout controller. A request is taken into a holding register and sent on to its bank in the
// first cycle in which it cannot meet an update in the lane, so responses return in request
// order after a fixed latency. Each request reserves an entry of the response queue when it is
// taken. The entry holds its address at once and its sum when the bank answers, so we never
// take more requests than the queue can answer. Which bank answers in a given cycle is known
// from our own dispatch history, so only the sums come in from the partitions. The clear sweep
// runs through the same holding register, with all eight banks at once and no response. The
// oldest response waits in a head register that drives the readout port, and a response that
// finds the queue empty goes straight into it.
module ntff_readout
  import ntff_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      ports_enable,

  // readout port
  input  logic                      rd_req_valid,
  output logic                      rd_req_ready,
  input  logic [12:0]               rd_req_addr,
  input  logic                      rd_req_clear,
  output logic                      rd_valid,
  input  logic                      rd_ready,
  output logic [63:0]               rd_data,
  output logic [12:0]               rd_addr,

  // clear sweep
  input  logic                      clear,
  output logic                      sweep,

  // banks with an update in the crossbar register
  input  logic [BANKS-1:0]          xb_valid,

  // readout towards the link registers
  output logic [BANKS-1:0]          rdq_valid,
  output logic                      rdq_clear,
  output logic                      rdq_silent,
  output logic [INDEX_W-1:0]        rdq_index,

  // responses out of the link registers
  input  logic [BANKS-1:0]          rsp_valid,
  input  logic [BANKS*2*SUM_W-1:0]  rsp_data
);

  localparam int DEPTH = 16;
  localparam int PTR_W = $clog2(DEPTH) + 1;

  // An update in the crossbar register at edge t is in the link register at t+1, in the
  // partition input register at t+2 and in the lane's SRAM address register at t+8. A readout
  // that leaves the holding register at edge u goes from the link register straight into the
  // address register at u+1. They would meet there when t = u-7, so a readout may leave at u
  // only if its bank had no update at edge u-7. That update is in update_history[5] during
  // the cycle before u, and in update_history[4] one cycle earlier, when we work out whether the
  // holding register will be blocked.
  localparam int HISTORY = 6;

  logic [BANKS-1:0] update_history [HISTORY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < HISTORY; k++) begin
        update_history[k] <= '0;
      end
    end else begin
      update_history[0] <= xb_valid;
      for (int k = 1; k < HISTORY; k++) begin
        update_history[k] <= update_history[k-1];
      end
    end
  end

  // holding register

  logic               hold_valid;
  logic [BANKS-1:0]   hold_banks;
  logic [INDEX_W-1:0] hold_index;
  logic               hold_clear;
  logic               hold_silent;
  logic               hold_blocked;
  logic               hold_go;
  logic               hold_valid_next;
  logic [BANKS-1:0]   hold_banks_next;

  assign hold_go = hold_valid && !hold_blocked;

  assign rdq_valid = hold_go ? hold_banks : '0;
  assign rdq_clear = hold_clear;
  assign rdq_silent = hold_silent;
  assign rdq_index = hold_index;

  // Response queue pointers. An entry is reserved at request, filled by the bank, fetched into
  // the head register and emptied by the host. The queue counts as full until the host has taken
  // the response, so the head register adds no room.

  logic [PTR_W-1:0] alloc_ptr;
  logic [PTR_W-1:0] fill_ptr;
  logic [PTR_W-1:0] fetch_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] alloc_next;
  logic [PTR_W-1:0] read_next;
  logic             queue_full;
  logic             take;
  logic             rsp_any;
  logic             pop;

  // ready from registers and the static port enable
  assign rd_req_ready = ports_enable && !sweep && !queue_full && !hold_blocked;
  assign take = rd_req_valid && rd_req_ready;

  assign pop = rd_valid && rd_ready;

  assign alloc_next = alloc_ptr + PTR_W'(take);
  assign read_next = read_ptr + PTR_W'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      fill_ptr <= '0;
      read_ptr <= '0;
      queue_full <= 1'b0;
    end else begin
      alloc_ptr <= alloc_next;
      if (rsp_any) begin
        fill_ptr <= fill_ptr + 1'b1;
      end
      read_ptr <= read_next;
      queue_full <= alloc_next == {~read_next[PTR_W-1], read_next[PTR_W-2:0]};
    end
  end

  // clear sweep

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_WAIT,
    SWEEP_RUN,
    SWEEP_DRAIN
  } sweep_state_e;

  sweep_state_e       sweep_state;
  logic [INDEX_W-1:0] sweep_index;
  logic               sweep_load;

  assign sweep = sweep_state != SWEEP_IDLE;
  assign sweep_load = sweep_state == SWEEP_RUN && !hold_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_state <= SWEEP_IDLE;
      sweep_index <= '0;
    end else begin
      case (sweep_state)
        SWEEP_IDLE: begin
          if (clear) begin
            sweep_state <= SWEEP_WAIT;
          end
        end

        // every readout taken so far must have its sum back first
        SWEEP_WAIT: begin
          sweep_index <= '0;
          if (fill_ptr == alloc_ptr) begin
            sweep_state <= SWEEP_RUN;
          end
        end

        SWEEP_RUN: begin
          if (sweep_load) begin
            sweep_index <= sweep_index + 1'b1;
            if (&sweep_index) begin
              sweep_state <= SWEEP_DRAIN;
            end
          end
        end

        SWEEP_DRAIN: begin
          if (!hold_blocked) begin
            sweep_state <= SWEEP_IDLE;
          end
        end

        default: begin
          sweep_state <= SWEEP_IDLE;
        end
      endcase
    end
  end

  // holding register load

  always_comb begin
    hold_valid_next = hold_valid && !hold_go;
    hold_banks_next = hold_banks;
    if (take) begin
      hold_valid_next = 1'b1;
      hold_banks_next = BANKS'(1) << rd_req_addr[12:10];
    end else if (sweep_load) begin
      hold_valid_next = 1'b1;
      hold_banks_next = '1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_banks <= '0;
      hold_blocked <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      hold_banks <= hold_banks_next;
      hold_blocked <= hold_valid_next && |(hold_banks_next & update_history[HISTORY-2]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_index <= '0;
      hold_clear <= 1'b0;
      hold_silent <= 1'b0;
    end else if (take) begin
      hold_index <= rd_req_addr[9:0];
      hold_clear <= rd_req_clear;
      hold_silent <= 1'b0;
    end else if (sweep_load) begin
      hold_index <= sweep_index;
      hold_clear <= 1'b1;
      hold_silent <= 1'b1;
    end
  end

  // Dispatch history. rsp_valid of the far banks arrives late in the cycle, after its trip
  // across the inner partition, so the answering bank is taken from our own registers instead.
  // A readout that leaves the holding register at edge u is in the lane's address register at
  // u+1, as above, then in the SRAM latch at u+2, capture at u+3, the result register at u+4,
  // the lane's output register at u+5 and the balance or feedthrough register at u+6, which
  // drives rsp_valid. The history takes rdq_valid at edge u as well, so its seventh stage is
  // loaded at u+6 together with rsp_valid. Sweep readouts are silent and leave no entry.
  localparam int RESPONSE_LATENCY = 7;

  logic [BANKS-1:0] dispatch_history [RESPONSE_LATENCY];
  logic [BANKS-1:0] rsp_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < RESPONSE_LATENCY; k++) begin
        dispatch_history[k] <= '0;
      end
      rsp_any <= 1'b0;
    end else begin
      dispatch_history[0] <= hold_silent ? '0 : rdq_valid;
      for (int k = 1; k < RESPONSE_LATENCY; k++) begin
        dispatch_history[k] <= dispatch_history[k-1];
      end
      rsp_any <= |dispatch_history[RESPONSE_LATENCY-2];
    end
  end

  assign rsp_select = dispatch_history[RESPONSE_LATENCY-1];

`ifndef SYNTHESIS
  // responses exactly where the history expects them
  // Gate-level runs start every register at random, and the core reset synchronizer then gives a
  // short release that the partitions never see. The check starts after a reset of at least four
  // cycles, which clears the partitions as well.
  initial begin
    int low_cycles;
    bit armed;

    low_cycles = 0;
    armed = 1'b0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        low_cycles++;
        armed |= low_cycles >= 4;
      end else begin
        low_cycles = 0;
        if (armed) begin
          assert (rsp_valid == rsp_select)
            else $error("readout response from banks %b, expected from banks %b", rsp_valid, rsp_select);
        end
      end
    end
  end
`endif

  // response queue storage, one clock gate per entry and field

  logic [2*SUM_W-1:0] rsp_word;

  always_comb begin
    rsp_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (rsp_select[b]) begin
        rsp_word = rsp_word | rsp_data[2*SUM_W*b +: 2*SUM_W];
      end
    end
  end

  logic [12:0]        entry_addr [DEPTH];
  logic [2*SUM_W-1:0] entry_data [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic addr_clk;
    logic data_clk;

    ntff_clock_gate u_addr_gate (
      .clk       (clk),
      .enable    (take && alloc_ptr[PTR_W-2:0] == (PTR_W-1)'(i)),
      .test_en   (test_mode),
      .gated_clk (addr_clk)
    );

    ntff_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (rsp_any && fill_ptr[PTR_W-2:0] == (PTR_W-1)'(i)),
      .test_en   (test_mode),
      .gated_clk (data_clk)
    );

    logic [12:0]        addr_q;
    logic [2*SUM_W-1:0] data_q;

    always_ff @(posedge addr_clk or negedge rst_n) begin
      if (!rst_n) begin
        addr_q <= '0;
      end else begin
        addr_q <= rd_req_addr;
      end
    end

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= rsp_word;
      end
    end

    assign entry_addr[i] = addr_q;
    assign entry_data[i] = data_q;
  end

  // head register

  logic             head_load;
  logic             fetch_ready;
  logic [PTR_W-2:0] fetch_slot;
  logic             head_clk;

  assign fetch_ready = fetch_ptr != fill_ptr || rsp_any;
  assign head_load = ports_enable && (!rd_valid || pop) && fetch_ready;
  assign fetch_slot = fetch_ptr[PTR_W-2:0];

  // While the ports are closed the head is emptied and the fetch pointer goes back to the oldest
  // response that the host has not taken, which is still in its entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ptr <= '0;
      rd_valid <= 1'b0;
    end else if (!ports_enable) begin
      fetch_ptr <= read_next;
      rd_valid <= 1'b0;
    end else if (!rd_valid || pop) begin
      if (fetch_ready) begin
        fetch_ptr <= fetch_ptr + 1'b1;
      end
      rd_valid <= fetch_ready;
    end
  end

  ntff_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .test_en   (test_mode),
    .gated_clk (head_clk)
  );

  // a response that arrives for the entry being fetched bypasses it
  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
      rd_addr <= '0;
    end else begin
      rd_data <= fetch_ptr == fill_ptr ? rsp_word : entry_data[fetch_slot];
      rd_addr <= entry_addr[fetch_slot];
    end
  end

endmodule
