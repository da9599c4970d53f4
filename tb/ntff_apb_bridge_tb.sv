`timescale 1ns/1ps

// APB reset during a write in flight, checked at the bridge's ports
module ntff_apb_bridge_tb;

  localparam real CLK_NS = 10.0;
  localparam real PCLK_NS = 20.0;
  localparam real PCLK_DELAY_NS = 1.0;
  localparam real RESET_NS = 100.0;

  // offsets from K0: from before P0 to past K0+96 ns, where the write completes with bus_ready high
  localparam int SWEEP_FIRST_NS = -10;
  localparam int SWEEP_LAST_NS = 109;
  localparam int SWEEP_CASES = SWEEP_LAST_NS - SWEEP_FIRST_NS + 1;
  localparam int EXPECTED_CASES = 3 + 2 + 3 * SWEEP_CASES;

  localparam logic [9:0] WORD = 10'h123;
  localparam logic [31:0] WRITE_DATA = 32'hDEADBEEF;
  localparam logic [31:0] FILL = 32'hC0DE0000;

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        apb_sel;
  logic        apb_write;
  logic [11:2] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        bus_valid;
  logic        bus_ready;
  logic        bus_write;
  logic [9:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;

  ntff_apb_bridge dut (
    .pclk         (pclk),
    .presetn      (presetn),
    .core_reset_n (rst_n),
    .apb_sel      (apb_sel),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .clk          (clk),
    .rst_n        (rst_n),
    .bus_valid    (bus_valid),
    .bus_ready    (bus_ready),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_rdata    (bus_rdata),
    .bus_slverr   (1'b0)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2) clk = ~clk;
  end

  // pclk rises 4 ns before a clk edge, so K0 is 4 ns after P0
  initial begin
    pclk = 1'b0;
    #(PCLK_DELAY_NS);
    forever #(PCLK_NS / 2) pclk = ~pclk;
  end

  // case state
  string       case_name;
  int          ready_delay;
  int          failures;
  int          cases_run;
  int          issued_count;
  int          followup_count;
  bit          checking;
  bit          watch_k0;
  bit          k0_seen;
  realtime     k0_seen_at;
  realtime     last_p0;
  realtime     last_fall;
  logic [31:0] last_read;

  task automatic fail(input string reason);
    $display("FAIL: case %s: %s", case_name, reason);
    failures++;
  endtask

  // register file
  logic [31:0] memory [0:1023];
  int          wait_cycles;

  assign bus_rdata = memory[bus_addr];

  always @(posedge clk) begin
    if (ready_delay == 0) begin
      bus_ready <= 1'b1;
    end else if (bus_valid && bus_ready) begin
      bus_ready <= 1'b0;
      wait_cycles <= 0;
    end else if (bus_valid) begin
      wait_cycles <= wait_cycles + 1;
      bus_ready <= wait_cycles + 1 >= ready_delay;
    end else begin
      bus_ready <= 1'b0;
      wait_cycles <= 0;
    end
  end

  // core-side accesses
  always @(posedge clk) begin
    if (checking && bus_valid && bus_ready) begin
      if (bus_write && bus_addr == WORD && bus_wdata == WRITE_DATA) begin
        issued_count++;
        if (issued_count > 1) begin
          fail($sformatf("the write to word 0x%03h was made %0d times on the core side", WORD,
                         issued_count));
        end
        if (followup_count > 0) begin
          fail("the write was made on the core side after the read that followed it");
        end
      end else if (!bus_write && bus_addr == WORD) begin
        followup_count++;
        if (followup_count > 1) begin
          fail($sformatf("the read of word 0x%03h was made %0d times on the core side", WORD,
                         followup_count));
        end
      end else if (bus_write) begin
        fail($sformatf("core side made a write of 0x%08h to word 0x%03h, which was never issued",
                       bus_wdata, bus_addr));
      end else begin
        fail($sformatf("core side made a read of word 0x%03h, which was never issued", bus_addr));
      end
      if (bus_write) begin
        memory[bus_addr] <= bus_wdata;
      end
    end
  end

  // APB-side completions. An apb_ready sampled at the very edge where presetn falls still holds its
  // value from before the reset, so we let that one pass.
  always @(posedge pclk) begin
    if (checking && apb_ready && !presetn && $realtime != last_fall) begin
      fail("apb_ready high during the APB reset");
    end else if (checking && apb_ready && !apb_sel) begin
      fail("apb_ready high with no transfer open");
    end
  end

  // K0, where the first stage of the core side's req_n synchronizer takes the request
  always @(negedge dut.u_req_sync.stage1) begin
    if (watch_k0) begin
      k0_seen = 1'b1;
      k0_seen_at = $realtime;
      watch_k0 = 1'b0;
    end
  end

  function automatic realtime next_clk_edge(input realtime after);
    return CLK_NS / 2 + CLK_NS * ($floor((after - CLK_NS / 2) / CLK_NS) + 1);
  endfunction

  task automatic run_case(input string name, input bit apb_reset, input int offset_ns,
                          input int delay);
    realtime p0;
    realtime k0;
    bit started;
    bit completed;
    bit aborted;
    logic [31:0] expected;

    // clean idle start
    case_name = name;
    ready_delay = delay;
    issued_count = 0;
    followup_count = 0;
    k0_seen = 1'b0;
    started = 1'b0;
    last_fall = -1.0;
    for (int index = 0; index < 1024; index++) begin
      memory[index] = FILL | index;
    end
    apb_sel <= 1'b0;
    apb_write <= 1'b0;
    apb_addr <= '0;
    apb_wdata <= '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (20) @(posedge pclk);
    checking = 1'b1;

    // the write, set up now and taken at P0
    p0 = $realtime + PCLK_NS;
    k0 = next_clk_edge(p0);
    last_p0 = p0;
    watch_k0 = 1'b1;
    apb_sel <= 1'b1;
    apb_write <= 1'b1;
    apb_addr <= WORD;
    apb_wdata <= WRITE_DATA;
    completed = 1'b0;
    aborted = 1'b0;
    fork
      if (apb_reset) begin
        #(k0 + offset_ns - $realtime);
        started = bus_valid || issued_count > 0;
        last_fall = $realtime;
        presetn = 1'b0;
        #(RESET_NS);
        presetn = 1'b1;
      end

      begin
        for (int cycle = 0; cycle < 100 && !completed && !aborted; cycle++) begin
          @(posedge pclk);
          if (!presetn) begin
            aborted = 1'b1;
          end else if (apb_ready) begin
            completed = 1'b1;
            if (apb_slverr) begin
              fail("the write ended with apb_slverr");
            end
          end
        end
        if (!completed && !aborted) begin
          fail("the write never completed");
        end
        apb_sel <= 1'b0;
        apb_write <= 1'b0;
      end
    join
    watch_k0 = 1'b0;

    // one normal read after the reset, set up at once
    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_write <= 1'b0;
    apb_addr <= WORD;
    apb_wdata <= '0;
    begin : followup
      for (int cycle = 0; cycle < 200; cycle++) begin
        @(posedge pclk);
        if (apb_ready) begin
          last_read = apb_rdata;
          expected = issued_count > 0 ? WRITE_DATA : FILL | WORD;
          if (apb_slverr) begin
            fail("the read after the reset ended with apb_slverr");
          end else if (apb_rdata !== expected) begin
            fail($sformatf("the read after the reset returned 0x%08h, expected 0x%08h", apb_rdata,
                           expected));
          end
          disable followup;
        end
      end
      fail("the read after the reset never completed");
    end
    apb_sel <= 1'b0;
    repeat (40) @(posedge clk);
    checking = 1'b0;

    // counts at the core side
    if (followup_count == 0) begin
      fail("the read after the reset was lost on the core side");
    end
    if (started && issued_count == 0) begin
      fail("the write had started on the core side before the reset but was never finished");
    end
    if (completed && issued_count == 0) begin
      fail("the write completed at the APB side but was never made on the core side");
    end

    // the edge that the offsets count from
    if (k0_seen && k0_seen_at != k0) begin
      fail($sformatf("req_n reached the synchronizer at %0t, not at the computed K0 %0t",
                     k0_seen_at, k0));
    end else if (!k0_seen && (!apb_reset || offset_ns > 0)) begin
      fail("req_n never reached the core side's synchronizer");
    end
    cases_run++;
  endtask

  task automatic run_named(input int offset);
    run_case($sformatf("presetn_at_k0+%0dns", offset), 1'b1, offset, 1);
    $display("%s: P0 %0t, K0 %0t, presetn low %0t to %0t, writes made %0d, read returned 0x%08h",
             case_name, last_p0, k0_seen_at, last_fall, last_fall + RESET_NS, issued_count,
             last_read);
  endtask

  task automatic run_sweep(input int delay);
    int failures_before;

    failures_before = failures;
    for (int offset = SWEEP_FIRST_NS; offset <= SWEEP_LAST_NS; offset++) begin
      run_case($sformatf("presetn_at_k0%+0dns_ready%0d", offset, delay), 1'b1, offset, delay);
    end
    $display("sweep of presetn from K0%+0d to K0%+0d ns, bus_ready delay %0d: %0d misses",
             SWEEP_FIRST_NS, SWEEP_LAST_NS, delay, failures - failures_before);
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);
    failures = 0;
    cases_run = 0;
    checking = 1'b0;
    watch_k0 = 1'b0;
    ready_delay = 0;
    wait_cycles = 0;
    bus_ready = 1'b0;

    // no reset, then the two named edges
    run_case("no_reset_ready0", 1'b0, 0, 0);
    run_case("no_reset_ready1", 1'b0, 0, 1);
    run_case("no_reset_ready30", 1'b0, 0, 30);
    $display("no reset, bus_ready delay 0, 1 and 30: %0d misses", failures);
    run_named(2);
    run_named(12);

    run_sweep(0);
    run_sweep(1);
    run_sweep(30);

    if (cases_run != EXPECTED_CASES) begin
      $display("FAIL: ran %0d cases, expected %0d", cases_run, EXPECTED_CASES);
      failures++;
    end
    if (failures == 0) begin
      $display("BRIDGE PASS: %0d cases, each write made as issued and at most once, each read once",
               cases_run);
      $finish;
    end
    $display("BRIDGE FAIL: %0d misses in %0d cases", failures, cases_run);
    $fatal(1, "bridge check failed");
  end

  // watchdog
  initial begin
    #(5_000_000);
    $display("FAIL: simulation still running after 5 ms");
    $fatal(1, "bridge check hung");
  end

endmodule
