`timescale 1ns/1ps

// Top-level testbench of ntff_top, checked against the reference model in ntff_sb_pkg
module ntff_tb;
  import ntff_pkg::*;
  import ntff_sb_pkg::*;

  // Outputs are sampled PRE ns before each rising edge and inputs change DRIVE ns after it.
  localparam real PRE = 0.2;
  localparam real DRIVE = 1.0;
  localparam real PCLK_OFFSET = 3.7;
  localparam real CORE_RESET_NS = 100.0;
  localparam real APB_RESET_NS = 100.0;
  localparam int READOUT_LATENCY = 9;
  localparam int MAX_OUTSTANDING = 16;

  // Limits of the figures. +step_limit=N and +readout_limit=N lower them to show that the
  // checks fail.
  int step_limit = 1050;
  int readout_limit = 10;

  real period = 10.0;
  bit started = 1'b0;
  bit trace_apb = 1'b0;
  real pclk_period = 20.0;
  string test_name = "workload";
  string test_list[$];
  int seed = 1;
  int errors = 0;
  realtime apb_refusal_max = 0;
  int print_limit = 40;
  longint cycle = 0;
  event clk_pre;
  event pclk_pre;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic fs_valid = 1'b0;
  logic fs_ready;
  logic [63:0] fs_data = '0;
  logic [2:0] fs_face = '0;
  logic fs_sof = 1'b0;
  logic rd_req_valid = 1'b0;
  logic rd_req_ready;
  logic [12:0] rd_req_addr = '0;
  logic rd_req_clear = 1'b0;
  logic rd_valid;
  logic rd_ready = 1'b1;
  logic [63:0] rd_data;
  logic [12:0] rd_addr;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic mbist_en = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  ntff_top dut (.*);

  ntff_model model;

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= print_limit)
      $display("check failed at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    if (apb_refusal_max > 0)
      $display("APB refused up to %0.1f ns after the core reset ended", apb_refusal_max);
    if (latency_count > 0)
      $display("FIGURE readout_latency %0d", latency_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks", errors);
    $finish;
  endtask

  // clocks

  task automatic run_clk();
    forever begin
      #(period / 2.0 - PRE);
      -> clk_pre;
      #(PRE);
      clk = 1'b1;
      #(period / 2.0);
      clk = 1'b0;
    end
  endtask

  task automatic run_pclk();
    #(PCLK_OFFSET - PRE);
    forever begin
      -> pclk_pre;
      #(PRE);
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0 - PRE);
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  realtime reset_end = 0;

  realtime reset_start = 0;

  always @(posedge rst_n)
    reset_end = $realtime;

  always @(negedge rst_n)
    reset_start = $realtime;

  task automatic clk_wait(int count);
    repeat (count) @(posedge clk);
    #(DRIVE);
  endtask

  // random helpers

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int random_sample(int bits);
    return int'($urandom) >>> (32 - bits);
  endfunction

  function automatic logic [63:0] random_beat(int bits);
    logic [63:0] beat;
    for (int comp = 0; comp < 4; comp++)
      beat[16*comp +: 16] = 16'(random_sample(bits));
    return beat;
  endfunction

  function automatic logic [23:0] random_map();
    int order[8];
    logic [23:0] map;
    for (int s = 0; s < 8; s++)
      order[s] = s;
    for (int s = 7; s > 0; s--) begin
      int j;
      int t;
      j = random_range(0, s);
      t = order[s];
      order[s] = order[j];
      order[j] = t;
    end
    for (int s = 0; s < 8; s++)
      map[3*s +: 3] = 3'(order[s]);
    return map;
  endfunction

  function automatic void random_order(output int order[FACE_COUNT]);
    for (int f = 0; f < FACE_COUNT; f++)
      order[f] = f;
    for (int f = FACE_COUNT - 1; f > 0; f--) begin
      int j;
      int t;
      j = random_range(0, f);
      t = order[f];
      order[f] = order[j];
      order[j] = t;
    end
  endfunction

  function automatic int round_real(real value);
    if (value >= 0.0)
      return $rtoi(value + 0.5);
    return -$rtoi(-value + 0.5);
  endfunction

  function automatic int clamp_phasor(int value);
    if (value > 131071)
      return 131071;
    if (value < -131072)
      return -131072;
    return value;
  endfunction

  // Junk above a field's width, which the registers must ignore.
  bit junk_bits = 1'b1;

  function automatic logic [31:0] with_junk(logic [31:0] value, int width);
    logic [31:0] mask;
    if (!junk_bits || width >= 32 || $urandom_range(1) == 0)
      return value;
    mask = 32'hFFFF_FFFF << width;
    return value | ($urandom & mask);
  endfunction

  // monitor state

  typedef struct {
    logic [12:0] address;
    bit clear;
    bit check;
    bit is_known;
    logic [63:0] value;
    longint request_cycle;
    bit measure;
    int tag;
  } readout_t;

  readout_t pending[$];
  logic [63:0] tagged_value[int];
  longint response_cycle[int];
  longint request_cycle[int];
  logic [12:0] request_address[int];
  bit request_check = 1'b1;
  int request_tag = -1;
  bit measure_latency = 1'b0;
  int latency_max = 0;
  int latency_count = 0;
  int responses = 0;
  int rd_ready_mode = 0;
  bit checks_on = 1'b0;
  bit fs_allowed = 1'b0;
  bit traffic_abort = 1'b0;
  int since_reset = 0;
  int since_mbist = 100;
  logic mbist_previous = 1'b0;
  bit hold_valid = 1'b0;
  logic [63:0] hold_data;
  logic [12:0] hold_addr;
  logic irq_previous = 1'b0;
  longint irq_rise[$];
  longint step_first[$];
  bit step_start = 1'b0;
  longint last_beat_cycle = 0;
  int beats_taken = 0;
  int beat_gap = 0;

  always @(clk_pre) begin
    readout_t entry;
    int latency;

    if (!rst_n) begin
      since_reset = 0;
      pending.delete();
      hold_valid = 1'b0;
    end
    else if (since_reset < 1000000)
      since_reset++;
    if (mbist_en != mbist_previous)
      since_mbist = 0;
    else if (since_mbist < 100)
      since_mbist++;
    mbist_previous = mbist_en;

    if (checks_on) begin
      // A reset edge in this very time step has not reached the outputs yet, so that sample is skipped.
      if (!rst_n || since_reset <= 4) begin
        if ((rst_n || $realtime > reset_start) && (fs_ready !== 1'b0 || rd_req_ready !== 1'b0 || rd_valid !== 1'b0))
          fail($sformatf("ready or valid high %0d cycles after a core reset from %0.1f to %0.1f ns (fs_ready %b, rd_req_ready %b, rd_valid %b)",
                         since_reset, reset_start, reset_end, fs_ready, rd_req_ready, rd_valid));
      end
      else begin
        if (fs_ready !== 1'b0 && !fs_allowed)
          fail("fs_ready high while no beat may be taken");
        if (mbist_en && since_mbist > 2 && (fs_ready !== 1'b0 || rd_req_ready !== 1'b0))
          fail("face or readout port ready in memory BIST mode");
        if (!mbist_en && since_mbist > 2 && mbist_done !== 1'b0)
          fail("mbist_done high outside memory BIST mode");

        // response stays put while stalled
        if (hold_valid && (rd_valid !== 1'b1 || rd_data !== hold_data || rd_addr !== hold_addr))
          fail("response changed or withdrawn while rd_ready was low");

        if (rd_valid === 1'b1 && rd_ready) begin
          responses++;
          if (pending.size() == 0)
            fail($sformatf("response for %04x without a request", rd_addr));
          else begin
            entry = pending.pop_front();
            latency = int'(cycle - entry.request_cycle);
            if (rd_addr !== entry.address)
              fail($sformatf("response for %04x, expected %04x (order)", rd_addr, entry.address));
            else if (entry.check && entry.is_known && rd_data !== entry.value)
              fail($sformatf("sum %04x (bank %0d, index %0d) read %016x, expected %016x",
                             entry.address, entry.address[12:10], entry.address[9:0], rd_data, entry.value));
            if (entry.tag >= 0) begin
              tagged_value[entry.tag] = rd_data;
              response_cycle[entry.tag] = cycle;
            end
            if (entry.measure) begin
              latency_count++;
              if (latency > latency_max)
                latency_max = latency;
              if (latency > readout_limit)
                fail($sformatf("idle readout latency %0d cycles, over the limit of %0d", latency, readout_limit));
              else if (latency != READOUT_LATENCY)
                fail($sformatf("idle readout latency %0d cycles, expected %0d", latency, READOUT_LATENCY));
            end
          end
        end
        hold_valid = rd_valid === 1'b1 && !rd_ready;
        hold_data = rd_data;
        hold_addr = rd_addr;

        if (rd_req_valid && rd_req_ready === 1'b1) begin
          if (pending.size() >= MAX_OUTSTANDING)
            fail("more than 16 readouts outstanding");
          entry.address = rd_req_addr;
          entry.clear = rd_req_clear;
          entry.check = request_check;
          entry.is_known = 1'b0;
          if (request_check)
            entry.value = model.read_sum(rd_req_addr, rd_req_clear, entry.is_known);
          entry.request_cycle = cycle;
          entry.measure = measure_latency && pending.size() == 0 && rd_ready_mode == 0;
          entry.tag = request_tag;
          pending.push_back(entry);
          if (request_tag >= 0) begin
            request_cycle[request_tag] = cycle;
            request_address[request_tag] = rd_req_addr;
          end
        end

        if (irq === 1'b1 && irq_previous !== 1'b1)
          irq_rise.push_back(cycle);
      end
    end
    irq_previous = irq;
  end

  // APB outputs as the master samples them. The bridge answers no earlier than the access
  // phase, so apb_ready is never high in a setup phase.
  always @(pclk_pre) begin
    if (checks_on && presetn === 1'b1) begin
      if ($isunknown(apb_ready))
        fail("apb_ready unknown");
      else if (apb_ready === 1'b1) begin
        if ($isunknown({apb_rdata, apb_slverr}))
          fail($sformatf("apb_rdata %08x or apb_slverr %b unknown with apb_ready high", apb_rdata, apb_slverr));
        if (apb_sel === 1'b1 && apb_enable !== 1'b1)
          fail("apb_ready high in a setup phase");
      end
    end
  end

  // rd_ready always high (0), with random stalls (1) or held low (2)
  always @(posedge clk) begin
    #(DRIVE);
    case (rd_ready_mode)
      0: rd_ready = 1'b1;
      1: rd_ready = $urandom_range(2) != 0;
      default: rd_ready = 1'b0;
    endcase
  end

  // APB master

  logic [31:0] apb_last_rdata;
  bit apb_last_slverr;
  bit apb_last_aborted;
  int apb_last_waits;
  realtime apb_done_time;
  bit apb_busy = 1'b0;

  task automatic apb_idle();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'($urandom);
    apb_addr = 12'($urandom);
    apb_wdata = $urandom;
  endtask

  // Transfers and register accesses are each run by one process, so that their code exists once
  // in the compiled bench however many tests call them.
  bit apb_go = 1'b0;
  bit apb_go_write;
  logic [11:0] apb_go_addr;
  logic [31:0] apb_go_data;
  bit apb_go_now;

  initial forever begin
    wait (apb_go);
    if (!apb_go_now) begin
      @(posedge pclk);
      #(DRIVE);
    end
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = apb_go_write;
    apb_addr = apb_go_addr;
    apb_wdata = apb_go_write ? apb_go_data : $urandom;
    @(posedge pclk);
    #(DRIVE);
    apb_last_aborted = 1'b0;
    apb_last_waits = 0;
    if (!presetn)
      apb_last_aborted = 1'b1;
    else begin
      apb_enable = 1'b1;
      forever begin
        @(pclk_pre);
        if (!presetn) begin
          apb_last_aborted = 1'b1;
          break;
        end
        if (apb_ready === 1'b1)
          break;
        apb_last_waits++;
        if (apb_last_waits > 2000) begin
          fail($sformatf("APB access to %03x never completed", apb_go_addr));
          break;
        end
      end
    end
    apb_last_rdata = apb_rdata;
    apb_last_slverr = apb_slverr;
    apb_done_time = $realtime;
    if (trace_apb)
      $display("apb %0.1f ns: %s %03x %08x -> %08x slverr %b waits %0d aborted %b", $realtime,
               apb_go_write ? "write" : "read", apb_go_addr, apb_go_data, apb_last_rdata, apb_last_slverr,
               apb_last_waits, apb_last_aborted);
    if (!apb_last_aborted) begin
      @(posedge pclk);
      #(DRIVE);
    end
    apb_idle();
    apb_go = 1'b0;
  end

  // One transfer. With now set, the setup phase is driven at once instead of after the next edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit now = 1'b0);
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
    apb_go_write = write;
    apb_go_addr = address;
    apb_go_data = data;
    apb_go_now = now;
    apb_go = 1'b1;
    wait (!apb_go);
    apb_busy = 1'b0;
  endtask

  typedef enum {REG_WRITE, REG_READ, REG_COMPARE} reg_kind_e;

  bit reg_go = 1'b0;
  reg_kind_e reg_go_kind;
  logic [11:0] reg_go_addr;
  logic [31:0] reg_go_data;
  int reg_go_expect;
  logic [31:0] reg_result;

  initial forever begin
    bit refused;
    logic [31:0] expected;
    wait (reg_go);
    if (reg_go_kind == REG_WRITE) begin
      refused = model.write_reg(reg_go_addr, reg_go_data);
      if (reg_go_expect >= 0 && refused != reg_go_expect[0])
        fail($sformatf("bench model: write %03x = %08x refused %0d, intended %0d", reg_go_addr, reg_go_data,
                       refused, reg_go_expect));
      apb_access(1'b1, reg_go_addr, reg_go_data);
      if (apb_last_slverr !== refused)
        fail($sformatf("write %03x = %08x: slverr %b, expected %b", reg_go_addr, reg_go_data, apb_last_slverr,
                       refused));
    end
    else begin
      apb_access(1'b0, reg_go_addr, '0);
      reg_result = apb_last_rdata;
      if (apb_last_slverr !== 1'b0)
        fail($sformatf("read %03x: slverr", reg_go_addr));
      expected = model.read_reg(reg_go_addr);
      if (reg_go_kind == REG_COMPARE && reg_result !== expected)
        fail($sformatf("register %03x read %08x, expected %08x", reg_go_addr, reg_result, expected));
    end
    if (apb_last_waits == 0)
      fail($sformatf("access to %03x completed without a wait state", reg_go_addr));
    reg_go = 1'b0;
  end

  task automatic register_access(input reg_kind_e kind, input logic [11:0] address, input logic [31:0] data,
                                 input int expect_refused);
    while (reg_go)
      @(posedge pclk);
    reg_go_kind = kind;
    reg_go_addr = address;
    reg_go_data = data;
    reg_go_expect = expect_refused;
    reg_go = 1'b1;
    wait (!reg_go);
  endtask

  // Register write, checked against the model's verdict and, unless -1, the intended one (1 refused).
  task automatic wr(input logic [11:0] address, input logic [31:0] data, input int expect_refused = -1);
    register_access(REG_WRITE, address, data, expect_refused);
  endtask

  task automatic rd(input logic [11:0] address, output logic [31:0] data);
    register_access(REG_READ, address, '0, -1);
    data = reg_result;
  endtask

  task automatic rd_check(input logic [11:0] address);
    register_access(REG_COMPARE, address, '0, -1);
  endtask

  task automatic check_regs();
    for (logic [11:0] a = 12'h000; a <= 12'h028; a += 4)
      rd_check(a);
    for (int f = 0; f < FACE_COUNT; f++) begin
      rd_check(REG_GEOM + 12'(4 * f));
      rd_check(REG_BASE + 12'(4 * f));
      rd_check(REG_MAP + 12'(4 * f));
    end
    rd_check(12'h02C);
    rd_check(12'h058);
    rd_check(REG_STEP_RE + 12'(8 * random_range(0, 31)));
    rd_check(REG_SEED + 12'(4 * random_range(0, 127)));
    rd_check(12'h400 + 12'(4 * random_range(0, 767)));
    if (irq !== model.irq())
      fail($sformatf("irq %b, expected %b", irq, model.irq()));
  endtask

  // readout port

  task automatic request_idle();
    rd_req_valid = 1'b0;
    rd_req_addr = 13'($urandom);
    rd_req_clear = 1'($urandom);
  endtask

  // Offers one request and returns after the edge that took it; gives up when traffic_abort is set.
  task automatic request(input logic [12:0] address, input bit clear);
    rd_req_valid = 1'b1;
    rd_req_addr = address;
    rd_req_clear = clear;
    forever begin
      @(clk_pre);
      if (traffic_abort) begin
        request_idle();
        return;
      end
      if (rd_req_ready === 1'b1)
        break;
    end
    @(posedge clk);
    #(DRIVE);
  endtask

  task automatic read_list(input logic [12:0] list[$], input int clear_mode, input int gap_max);
    int gap;
    foreach (list[i]) begin
      request(list[i], clear_mode == 2 ? 1'($urandom) : 1'(clear_mode));
      if (traffic_abort)
        return;
      gap = gap_max > 0 ? random_range(0, gap_max) : 0;
      if (gap > 0) begin
        request_idle();
        clk_wait(gap);
      end
    end
    request_idle();
  endtask

  task automatic wait_responses(int limit = 5000);
    int waited;
    waited = 0;
    while (pending.size() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    #(DRIVE);
    if (pending.size() > 0)
      fail($sformatf("%0d readouts never answered", pending.size()));
  endtask

  function automatic void used_sums(output logic [12:0] list[$]);
    list = {};
    for (int b = 0; b < BANK_COUNT; b++)
      for (int i = 0; i < DEPTH; i++)
        if (model.used[b][i] && model.known[b][i])
          list.push_back({3'(b), 10'(i)});
  endfunction

  function automatic void random_sums(int count, output logic [12:0] list[$]);
    list = {};
    repeat (count)
      list.push_back(13'($urandom));
  endfunction

  // Sums that no face of the current configuration updates, whose value the model knows.
  function automatic void quiet_sums(int count, output logic [12:0] list[$]);
    logic [12:0] candidates[$];
    logic [12:0] spare[$];
    bit busy[DEPTH];
    list = {};
    for (int i = 0; i < DEPTH; i++)
      busy[i] = 1'b0;
    for (int f = 0; f < FACE_COUNT; f++)
      for (int i = model.base[f]; i < model.base[f] + pair_count(model.cols[f], model.rows[f]) * model.nfreq_act
           && i < DEPTH; i++)
        busy[i] = 1'b1;
    for (int b = 0; b < BANK_COUNT; b++)
      for (int i = 0; i < DEPTH; i++)
        if (model.known[b][i] && !busy[i]) begin
          if (model.used[b][i])
            candidates.push_back({3'(b), 10'(i)});
          else if (spare.size() < 64)
            spare.push_back({3'(b), 10'(i)});
        end
    if (candidates.size() == 0)
      candidates = spare;
    if (candidates.size() == 0)
      return;
    repeat (count)
      list.push_back(candidates[random_range(0, candidates.size() - 1)]);
  endfunction

  // Reads every sum in use; the first request of the burst also gives an idle latency.
  task automatic read_used(int clear_mode, int gap_max = 0);
    logic [12:0] list[$];
    used_sums(list);
    measure_latency = 1'b1;
    read_list(list, clear_mode, gap_max);
    measure_latency = 1'b0;
    wait_responses();
  endtask

  // face port

  task automatic face_idle();
    fs_valid = 1'b0;
    fs_data = {$urandom, $urandom};
    fs_face = 3'($urandom);
    fs_sof = 1'($urandom);
  endtask

  task automatic send_beat(input logic [63:0] data, input logic [2:0] face, input bit sof);
    fs_valid = 1'b1;
    fs_data = data;
    fs_face = face;
    fs_sof = sof;
    forever begin
      @(clk_pre);
      if (traffic_abort) begin
        face_idle();
        return;
      end
      if (fs_ready === 1'b1)
        break;
    end
    last_beat_cycle = cycle;
    beats_taken++;
    model.beat_taken = 1;
    if (step_start) begin
      step_first.push_back(cycle);
      step_start = 1'b0;
    end
    @(posedge clk);
    #(DRIVE);
    if (beat_gap > 0 && $urandom_range(3) == 0) begin
      face_idle();
      clk_wait(random_range(1, beat_gap));
    end
  endtask

  function automatic beat_q_t make_face(int face, int bits);
    beat_q_t beats;
    beats = {};
    for (int i = 0; i < model.cols[face] * model.rows[face]; i++)
      beats.push_back(random_beat(bits));
    return beats;
  endfunction

  // With trace_index set, every bank's sum at that index is logged after each face.
  int trace_index = -1;
  logic [63:0] sum_trace[BANK_COUNT][$];

  task automatic send_face(input int face, input beat_q_t beats);
    for (int i = 0; i < beats.size(); i++) begin
      send_beat(beats[i], 3'(face), i == 0);
      if (traffic_abort)
        return;
    end
    model.apply_face(face, beats);
    if (trace_index >= 0)
      for (int b = 0; b < BANK_COUNT; b++)
        sum_trace[b].push_back({model.sum_im[b][trace_index], model.sum_re[b][trace_index]});
  endtask

  task automatic send_step(int bits);
    int order[FACE_COUNT];
    random_order(order);
    step_start = 1'b1;
    for (int i = 0; i < FACE_COUNT; i++) begin
      send_face(order[i], make_face(order[i], bits));
      if (traffic_abort)
        return;
    end
    model.end_step();
  endtask

  task automatic send_steps(int count, int bits);
    for (int n = 0; n < count && !traffic_abort; n++)
      send_step(bits);
    face_idle();
  endtask

  // run control

  task automatic wait_steps(int count, int limit = 20000);
    logic [31:0] data;
    int waited;
    waited = 0;
    forever begin
      rd(REG_STEP, data);
      if (int'(data) >= count || waited > limit)
        break;
      clk_wait(8);
      waited += 20;
    end
    if (int'(data) != count)
      fail($sformatf("STEP %0d, expected %0d", data, count));
    // step done follows the count by at most the update latency
    clk_wait(2 * UPDATE_LATENCY);
  endtask

  task automatic start_run(int expect_refused = 0, logic [27:0] ignored = '0);
    int waited;
    fs_allowed = 1'b1;
    wr(REG_CTRL, {ignored, CMD_START}, expect_refused);
    if (expect_refused) begin
      fs_allowed = model.running;
      return;
    end
    waited = 0;
    forever begin
      @(clk_pre);
      if (fs_ready === 1'b1 || waited > 200)
        break;
      waited++;
    end
    if (waited > 200)
      fail("fs_ready not up within 200 cycles of START");
    @(posedge clk);
    #(DRIVE);
  endtask

  // Back-to-back seed writes of frequencies 0 and 1. One that is taken goes into the model's
  // seeds only, since the phasors in use were loaded before it.
  task automatic seed_writes(input int count, output int taken);
    logic [11:0] address;
    logic [31:0] value;
    taken = 0;
    for (int i = 0; i < count; i++) begin
      address = REG_SEED + 12'(4 * (i % 8));
      value = 32'(random_sample(17)) & 32'h3FFFF;
      apb_access(1'b1, address, value, 1'b1);
      if (apb_last_slverr === 1'b0) begin
        taken++;
        if (model.write_reg(address, value))
          fail($sformatf("seed write %03x taken before the seeds were loaded", address));
      end
    end
  endtask

  // START with seed writes right behind it. They are refused while ARMED is high, and the
  // ones taken later must not reach the phasors of step 0.
  task automatic start_seed_race();
    if (model.write_reg(REG_CTRL, {28'd0, CMD_START}))
      fail("bench model: START refused");
    fs_allowed = 1'b1;
    apb_access(1'b1, REG_CTRL, {28'd0, CMD_START});
    if (apb_last_slverr !== 1'b0)
      fail("START refused");
    seeds_behind_start();
  endtask

  // Called as soon as a START has been taken.
  task automatic seeds_behind_start();
    int waited;
    int taken;
    fs_allowed = 1'b1;
    fork
      seed_writes(6, taken);
      begin
        waited = 0;
        forever begin
          @(clk_pre);
          if (fs_ready === 1'b1 || waited > 200)
            break;
          waited++;
        end
        if (waited > 200)
          fail("fs_ready not up within 200 cycles of START");
      end
    join
    $display("seed writes right after START: %0d of 6 taken", taken);
    rd_check(REG_STATUS);
    seed_writes(2, taken);
    if (taken != 2)
      fail("seed write refused after ARMED had cleared");
  endtask

  // Stop at a step boundary, which takes effect at once.
  task automatic stop_run();
    wr(REG_CTRL, {28'd0, CMD_STOP}, 0);
    clk_wait(2);
    fs_allowed = 1'b0;
    rd_check(REG_STATUS);
  endtask

  task automatic clear_sums();
    logic [31:0] data;
    int waited;
    wr(REG_CTRL, {28'd0, CMD_CLEAR}, 0);
    waited = 0;
    forever begin
      rd(REG_STATUS, data);
      if (!data[1] || waited > 40)
        break;
      waited++;
      clk_wait(40);
    end
    if (data[1])
      fail("clear sweep never ended");
    model.sweep = 0;
  endtask

  // configuration

  task automatic set_geometry(int face, int cols, int rows);
    wr(REG_GEOM + 12'(4 * face), {7'd0, 9'(rows), 7'd0, 9'(cols)} | (with_junk(0, 32) & 32'hFE00_FE00), 0);
  endtask

  task automatic set_base(int face, int base);
    wr(REG_BASE + 12'(4 * face), with_junk(32'(base), 10), 0);
  endtask

  task automatic set_map(int face, logic [23:0] map);
    wr(REG_MAP + 12'(4 * face), with_junk({8'd0, map}, 24), 0);
  endtask

  task automatic set_phasor(logic [11:0] address, int value);
    wr(address, with_junk(32'(value) & 32'h3FFFF, 18));
  endtask

  // Step phasor exp(-2 pi j / period), E seed at a random angle, H seed half a step later.
  task automatic set_frequency(int k, real period_steps, real magnitude);
    real angle;
    real step_angle;
    step_angle = -2.0 * 3.14159265358979 / period_steps;
    angle = 6.28318530717959 * real'($urandom_range(9999)) / 10000.0;
    set_phasor(REG_STEP_RE + 12'(8 * k), round_real(65536.0 * $cos(step_angle)));
    set_phasor(REG_STEP_RE + 12'(8 * k + 4), round_real(65536.0 * $sin(step_angle)));
    set_seed(k, clamp_phasor(round_real(65536.0 * magnitude * $cos(angle))),
             clamp_phasor(round_real(65536.0 * magnitude * $sin(angle))),
             clamp_phasor(round_real(65536.0 * magnitude * $cos(angle + step_angle / 2.0))),
             clamp_phasor(round_real(65536.0 * magnitude * $sin(angle + step_angle / 2.0))));
  endtask

  task automatic set_seed(int k, int e_re, int e_im, int h_re, int h_im);
    set_phasor(REG_SEED + 12'(16 * k), e_re);
    set_phasor(REG_SEED + 12'(16 * k + 4), e_im);
    set_phasor(REG_SEED + 12'(16 * k + 8), h_re);
    set_phasor(REG_SEED + 12'(16 * k + 12), h_im);
  endtask

  task automatic set_frequencies(int count, real magnitude = 1.0);
    for (int k = 0; k < count; k++)
      set_frequency(k, real'(random_range(40, 900)) + 0.5, magnitude);
  endtask

  // Random box within the 1,024 sums of a bank, with bases packed or overlapping.
  task automatic set_random_box(int max_side, int freq_count, bit overlap);
    int cols[FACE_COUNT];
    int rows[FACE_COUNT];
    int next;
    int span;
    next = 0;
    for (int f = 0; f < FACE_COUNT; f++) begin
      cols[f] = random_range(2, max_side);
      rows[f] = random_range(2, max_side);
      span = pair_count(cols[f], rows[f]) * freq_count;
      while (next + span > DEPTH && (cols[f] > 2 || rows[f] > 2)) begin
        cols[f] = cols[f] > 2 ? cols[f] - 1 : cols[f];
        rows[f] = rows[f] > 2 ? rows[f] - 1 : rows[f];
        span = pair_count(cols[f], rows[f]) * freq_count;
      end
      set_geometry(f, cols[f], rows[f]);
      if (overlap)
        set_base(f, random_range(0, DEPTH - span));
      else begin
        set_base(f, next);
        next += span;
      end
      set_map(f, random_map());
    end
    wr(REG_NFREQ_ACT, with_junk(32'(freq_count), 5), 0);
  endtask

  task automatic arm_and_start(int freq_count, real magnitude = 1.0);
    set_frequencies(freq_count, magnitude);
    wr(REG_CTRL, {28'd0, CMD_ARM}, 0);
    start_run();
  endtask

  task automatic run_checked_steps(int count, int bits);
    send_steps(count, bits);
    wait_steps(model.steps);
  endtask

  // resets

  task automatic power_on();
    logic [31:0] data;
    // Reset synchronizers start at zero in a two-state simulation, so the first assertion would
    // give no edge. We run a few cycles out of reset first.
    #(45.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(150.0);
    checks_on = 1'b1;
    #(50.0);
    rst_n = 1'b1;
    #(7.3);
    presetn = 1'b1;
    clk_wait(8);
    rd(REG_CONFIG, data);
    if (data != NFREQ)
      fail($sformatf("CONFIG %0d, expected NFREQ %0d", data, NFREQ));
    model.nfreq = NFREQ;
  endtask

  task automatic core_reset_start();
    rst_n = 1'b0;
    fs_allowed = 1'b0;
    model.reset_core();
  endtask

  // Sums that a run of the current configuration may be updating.
  function automatic void forget_config_sums();
    for (int f = 0; f < FACE_COUNT; f++)
      for (int i = model.base[f]; i < model.base[f] + pair_count(model.cols[f], model.rows[f]) * model.nfreq_act
           && i < DEPTH; i++)
        for (int b = 0; b < BANK_COUNT; b++)
          model.known[b][i] = 0;
  endfunction

  // After a core reset the APB side refuses accesses until it has seen the core leave reset.

  task automatic await_core_apb(realtime released);
    forever begin
      apb_access(1'b0, REG_ID, '0);
      if (apb_last_slverr !== 1'b1) begin
        if (apb_last_rdata !== ID_VALUE)
          fail($sformatf("ID read %08x after a core reset", apb_last_rdata));
        break;
      end
      if (apb_last_rdata !== '0)
        fail($sformatf("refused read returned %08x", apb_last_rdata));
      if (apb_done_time - released > apb_refusal_max)
        apb_refusal_max = apb_done_time - released;
      if ($realtime - released > 1000.0) begin
        fail("APB still refused 1 us after the core reset ended");
        break;
      end
    end
  endtask

  // figures

  task automatic require_latency();
    if (latency_count == 0)
      fail("no idle readout was measured");
  endtask

  task automatic idle_readouts(int count);
    logic [12:0] list[$];
    measure_latency = 1'b1;
    random_sums(count, list);
    foreach (list[i]) begin
      request(list[i], 1'b0);
      request_idle();
      clk_wait(random_range(READOUT_LATENCY + 2, READOUT_LATENCY + 12));
    end
    wait_responses();
    measure_latency = 1'b0;
  endtask

  // stimulus with fixed components, for the saturation run
  bit hot[FACE_COUNT][4];
  int hot_value[FACE_COUNT][4];

  function automatic beat_q_t make_hot_face(int face, int bits);
    beat_q_t beats;
    logic [63:0] beat;
    beats = {};
    for (int i = 0; i < model.cols[face] * model.rows[face]; i++) begin
      beat = random_beat(bits);
      for (int comp = 0; comp < 4; comp++)
        if (hot[face][comp])
          beat[16*comp +: 16] = 16'(hot_value[face][comp]);
      beats.push_back(beat);
    end
    return beats;
  endfunction

  task automatic send_hot_step(int bits);
    int order[FACE_COUNT];
    random_order(order);
    step_start = 1'b1;
    for (int i = 0; i < FACE_COUNT; i++)
      send_face(order[i], make_hot_face(order[i], bits));
    model.end_step();
    face_idle();
  endtask

  task automatic wait_irq(int count, int limit = 5000);
    int waited;
    waited = 0;
    while (irq_rise.size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    #(DRIVE);
    if (irq_rise.size() < count)
      fail($sformatf("irq rise %0d never came", count));
  endtask

  task automatic set_box(int cols, int rows);
    for (int f = 0; f < FACE_COUNT; f++)
      set_geometry(f, cols, rows);
  endtask

  // A short run from a cleared state with every used sum read back.
  task automatic normal_run();
    clear_sums();
    wr(REG_SCALE, with_junk(32'(random_range(4, 7)), 5), 0);
    set_random_box(6, random_range(1, 4), 1'($urandom));
    arm_and_start(model.nfreq_act);
    run_checked_steps(2, 16);
    stop_run();
    rd_ready_mode = 1;
    read_used(2, 1);
    rd_ready_mode = 0;
    check_regs();
  endtask

  // first access after a reset: correct, or refused with zero data while the core is still in reset
  task automatic first_read(input logic [11:0] address, input bit now);
    logic [31:0] expected;
    expected = model.read_reg(address);
    apb_access(1'b0, address, '0, now);
    if (apb_last_slverr === 1'b1) begin
      if (apb_last_rdata !== '0)
        fail($sformatf("refused read %03x returned %08x", address, apb_last_rdata));
    end
    else if (apb_last_rdata !== expected)
      fail($sformatf("first read %03x after reset returned %08x, expected %08x", address, apb_last_rdata,
                     expected));
  endtask

  // workload

  task automatic test_workload();
    int order[FACE_COUNT];
    int worst;
    logic [12:0] list[$];
    power_on();
    clear_sums();
    random_order(order);
    for (int f = 0; f < FACE_COUNT; f++) begin
      set_geometry(f, 9, 9);
      set_base(f, 160 * order[f]);
      set_map(f, random_map());
    end
    wr(REG_NFREQ_ACT, 5, 0);
    wr(REG_SCALE, 4, 0);
    wr(REG_IRQ_ENABLE, 1 << IRQ_STEP_DONE, 0);
    set_frequencies(NFREQ);
    wr(REG_CTRL, {28'd0, CMD_ARM}, 0);
    start_seed_race();
    irq_rise.delete();
    step_first.delete();

    // step 0 alone, read back to show that START loaded the seeds
    send_steps(1, 16);
    wait_irq(1);
    wr(REG_IRQ_STATUS, 1 << IRQ_STEP_DONE, 0);
    wait_steps(1);
    read_used(0);
    idle_readouts(8);

    // three steps back to back, with readouts of unused sums in the gaps
    for (int i = 0; i < 24; i++)
      list.push_back({3'($urandom), 10'(960 + random_range(0, 63))});
    fork
      send_steps(3, 16);
      begin
        for (int n = 2; n <= 4; n++) begin
          wait_irq(n);
          wr(REG_IRQ_STATUS, 1 << IRQ_STEP_DONE, 0);
        end
      end
      read_list(list, 0, 40);
    join
    wait_steps(4);
    wait_responses();
    worst = 0;
    if (irq_rise.size() < 4 || step_first.size() < 4)
      fail($sformatf("step cycles not measured: %0d first beats, %0d irq rises", step_first.size(),
                     irq_rise.size()));
    else
      for (int n = 0; n < 4; n++) begin
        if (int'(irq_rise[n] - step_first[n]) > step_limit)
          fail($sformatf("step %0d took %0d cycles, over the limit of %0d", n, irq_rise[n] - step_first[n],
                         step_limit));
        if (int'(irq_rise[n] - step_first[n]) > worst)
          worst = int'(irq_rise[n] - step_first[n]);
      end
    $display("FIGURE step_cycles %0d", worst);
    stop_run();
    check_regs();

    read_used(1);
    random_sums(200, list);
    read_list(list, 0, 0);
    wait_responses();
    require_latency();
  endtask

  // readout

  task automatic outstanding_limit();
    logic [12:0] list[$];
    int taken;
    random_sums(24, list);
    rd_ready_mode = 2;
    clk_wait(2);
    fork
      read_list(list, 0, 0);
      begin
        clk_wait(80);
        taken = pending.size();
        if (taken != MAX_OUTSTANDING)
          fail($sformatf("%0d readouts taken with rd_ready low, expected %0d", taken, MAX_OUTSTANDING));
        rd_ready_mode = 0;
      end
    join
    wait_responses();
  endtask

  // Read (and clear) one sum of a face of the tiny box at a sweep of delays after that face's last
  // beat, so the request meets the face's update a few issue slots before or after it.
  int race_early = 0;
  int race_late = 0;
  int face_end_count = 0;

  task automatic race_step(int delay, bit clear, int tag);
    int order[FACE_COUNT];
    int target;
    logic [12:0] address;
    int bank;
    int index;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] got;
    logic [63:0] later;

    random_order(order);
    target = order[random_range(0, FACE_COUNT - 1)];
    bank = model.map[target][2:0];
    index = model.base[target];
    address = {3'(bank), 10'(index)};
    old_value = {model.sum_im[bank][index], model.sum_re[bank][index]};
    request_check = 1'b0;
    step_start = 1'b1;
    fork
      begin
        for (int i = 0; i < FACE_COUNT; i++) begin
          beat_q_t beats;
          beats = make_face(order[i], 14);
          send_face(order[i], beats);
          if (order[i] == target) begin
            new_value = {model.sum_im[bank][index], model.sum_re[bank][index]};
            face_end_count++;
          end
        end
        model.end_step();
        face_idle();
      end
      begin
        int seen;
        seen = face_end_count;
        while (face_end_count == seen)
          @(posedge clk);
        #(DRIVE);
        if (delay > 0)
          clk_wait(delay);
        request_tag = tag;
        request(address, clear);
        request_tag = -1;
        request_idle();
      end
    join
    request_check = 1'b1;
    wait_steps(model.steps);
    wait_responses();
    got = tagged_value[tag];

    // the later readout sees whatever the first one left
    request_check = 1'b0;
    request_tag = tag + 1;
    request(address, 1'b0);
    request_tag = -1;
    request_idle();
    request_check = 1'b1;
    wait_responses();
    later = tagged_value[tag + 1];

    if (got === old_value)
      race_early++;
    if (got === new_value)
      race_late++;
    if (got !== old_value && got !== new_value)
      fail($sformatf("delay %0d: readout of %04x returned %016x, expected %016x or %016x", delay, address, got,
                     old_value, new_value));
    if (clear) begin
      if (32'(got[31:0] + later[31:0]) !== new_value[31:0] || 32'(got[63:32] + later[63:32]) !== new_value[63:32])
        fail($sformatf("delay %0d: read and clear of %04x returned %016x and left %016x, total %016x", delay,
                       address, got, later, new_value));
    end
    else if (later !== new_value)
      fail($sformatf("delay %0d: plain readout of %04x changed the sum to %016x, expected %016x", delay, address,
                     later, new_value));
    model.sum_re[bank][index] = int'(later[31:0]);
    model.sum_im[bank][index] = int'(later[63:32]);
    model.known[bank][index] = 1;
  endtask

  task automatic clear_race();
    for (int f = 0; f < FACE_COUNT; f++) begin
      set_geometry(f, 2, 2);
      set_base(f, 100 + 10 * f);
      set_map(f, random_map());
    end
    wr(REG_NFREQ_ACT, 1, 0);
    arm_and_start(1);
    run_checked_steps(1, 14);
    for (int delay = 0; delay < 24; delay++)
      race_step(delay, delay % 4 != 3, 2 * delay);
    $display("readouts met their update %0d times before it and %0d times after it", race_early, race_late);
    if (race_early == 0 || race_late == 0)
      fail("the readout sweep never crossed the update");
    stop_run();
    read_used(0);
  endtask

  // Maps for six 2x2 faces in which five banks are each updated by exactly two faces, whose
  // distance in a burst then ranges from 1 to 5 with the face order.
  task automatic set_burst_maps();
    logic [5:0] pattern[BANK_COUNT] = '{6'b100001, 6'b010001, 6'b010010, 6'b010100, 6'b001100, 6'b111111,
                                        6'b101111, 6'b101010};
    int bank_label[BANK_COUNT];
    int face_label[FACE_COUNT];
    int used[$];
    int spare[$];
    logic [23:0] map;

    foreach (bank_label[k])
      bank_label[k] = k;
    bank_label.shuffle();
    random_order(face_label);
    for (int p = 0; p < FACE_COUNT; p++) begin
      used = {};
      spare = {};
      for (int k = 0; k < BANK_COUNT; k++)
        if (pattern[k][p])
          used.push_back(bank_label[k]);
        else
          spare.push_back(bank_label[k]);
      used.shuffle();
      spare.shuffle();
      used = {used, spare};
      foreach (used[s])
        map[3*s +: 3] = 3'(used[s]);
      set_map(face_label[p], map);
    end
  endtask

  function automatic logic [63:0] add_sums(logic [63:0] a, logic [63:0] b);
    return {32'(a[63:32] + b[63:32]), 32'(a[31:0] + b[31:0])};
  endfunction

  // All faces at one base with F = 1. Once a step's points queue behind the previous
  // marker they issue in consecutive cycles, so one sum is updated 1 to 5 cycles apart.
  // Read-and-clears of random banks' sums land all over these bursts. Added up in order,
  // what they return must each time be the sum after some face, no earlier than the
  // last, and with what is left must give the total.
  task automatic clear_burst();
    int base;
    int step_beats;
    int first;
    int clear_bank[24];
    logic [63:0] returned;
    logic [63:0] left;
    logic [63:0] total;
    int position;
    bit found;

    base = random_range(0, DEPTH - 1);
    wr(REG_NFREQ_ACT, 1, 0);
    for (int stream = 0; stream < 16; stream++) begin
      step_beats = 0;
      for (int f = 0; f < FACE_COUNT; f++) begin
        set_geometry(f, (stream % 2 == 1 && random_range(0, 2) == 0) ? 3 : 2, 2);
        set_base(f, base);
        set_map(f, random_map());
        step_beats += model.cols[f] * model.rows[f];
      end
      // even streams with two faces to each of five banks
      if (stream % 2 == 0)
        set_burst_maps();
      arm_and_start(1);

      trace_index = base;
      for (int b = 0; b < BANK_COUNT; b++) begin
        sum_trace[b].delete();
        sum_trace[b].push_back({model.sum_im[b][base], model.sum_re[b][base]});
      end
      request_check = 1'b0;
      first = beats_taken;

      // three read-and-clears in each of steps 2 to 9
      fork
        send_steps(10, 12);
        for (int i = 0; i < 24; i++) begin
          if (i % 3 == 0) begin
            wait (beats_taken > first + (i / 3 + 2) * step_beats);
            clk_wait((stream * 8 + i / 3) * 5 % 40);
          end
          else
            clk_wait(random_range(0, 6));
          clear_bank[i] = random_range(0, BANK_COUNT - 1);
          request_tag = 100 + i;
          request({3'(clear_bank[i]), 10'(base)}, 1'b1);
          request_tag = -1;
          request_idle();
        end
      join
      wait_steps(model.steps);
      wait_responses();
      trace_index = -1;

      for (int b = 0; b < BANK_COUNT; b++) begin
        request_tag = 200 + b;
        request({3'(b), 10'(base)}, 1'b0);
      end
      request_tag = -1;
      request_idle();
      wait_responses();
      request_check = 1'b1;

      for (int b = 0; b < BANK_COUNT; b++) begin
        returned = '0;
        position = 0;
        for (int i = 0; i < 24; i++) begin
          if (clear_bank[i] != b)
            continue;
          returned = add_sums(returned, tagged_value[100 + i]);
          found = 1'b0;
          for (int j = position; j < sum_trace[b].size() && !found; j++)
            if (sum_trace[b][j] === returned) begin
              found = 1'b1;
              position = j;
            end
          if (!found)
            fail($sformatf("read and clears of bank %0d index %0d returned %016x in all, the sum after no face",
                           b, base, returned));
        end
        left = tagged_value[200 + b];
        total = sum_trace[b][$];
        if (add_sums(returned, left) !== total)
          fail($sformatf("read and clears of bank %0d index %0d returned %016x and left %016x, total %016x", b,
                         base, returned, left, total));
        model.sum_re[b][base] = int'(left[31:0]);
        model.sum_im[b][base] = int'(left[63:32]);
      end
      stop_run();
    end
    read_used(0);
  endtask

  // Readouts taken before CLEAR return the old sums; none is taken during the sweep.
  task automatic sweep_order();
    logic [12:0] list[$];
    logic [31:0] data;
    longint written;
    longint done;
    logic [63:0] old_sum[logic [12:0]];
    int tag;
    bit stop_requests;

    used_sums(list);
    while (list.size() > MAX_OUTSTANDING)
      list.delete(random_range(0, list.size() - 1));
    rd_ready_mode = 2;
    clk_wait(2);
    read_list(list, 0, 0);
    written = cycle;
    wr(REG_CTRL, {28'd0, CMD_CLEAR}, 0);
    clk_wait(30);
    rd_ready_mode = 0;
    rd(REG_STATUS, data);
    if (!data[1])
      fail("STATUS.SWEEP low during the clear sweep");
    wr(REG_SCALE, 5, 1);
    wr(REG_CTRL, {28'd0, CMD_START}, 1);
    wr(REG_CTRL, {28'd0, CMD_CLEAR}, 1);
    request({3'($urandom), 10'($urandom)}, 1'b0);
    request_idle();
    if (cycle - written < 1024)
      fail($sformatf("readout taken %0d cycles after CLEAR, inside the sweep", cycle - written));
    clear_sums_wait();
    wait_responses();

    // again with requests streaming while CLEAR is written
    arm_and_start(model.nfreq_act);
    run_checked_steps(1, 14);
    stop_run();
    used_sums(list);
    foreach (list[i])
      old_sum[list[i]] = {model.sum_im[list[i][12:10]][list[i][9:0]], model.sum_re[list[i][12:10]][list[i][9:0]]};
    request_check = 1'b0;
    tagged_value.delete();
    tag = 1000;
    stop_requests = 1'b0;
    fork
      begin
        while (!stop_requests) begin
          request_tag = tag;
          request(list[random_range(0, list.size() - 1)], 1'b0);
          tag++;
        end
        request_tag = -1;
        request_idle();
      end
      begin
        clk_wait(20);
        written = cycle;
        wr(REG_CTRL, {28'd0, CMD_CLEAR}, 0);
        done = cycle;
        clk_wait(1200);
        stop_requests = 1'b1;
      end
    join
    wait_responses();
    request_check = 1'b1;
    for (int t = 1000; t < tag; t++) begin
      logic [63:0] old;
      old = old_sum.exists(request_address[t]) ? old_sum[request_address[t]] : 64'd0;
      if (request_cycle[t] < written) begin
        if (tagged_value[t] !== old)
          fail($sformatf("readout of %04x before CLEAR returned %016x, expected %016x", request_address[t],
                         tagged_value[t], old));
      end
      else if (request_cycle[t] <= done) begin
        if (tagged_value[t] !== old && tagged_value[t] !== 64'd0)
          fail($sformatf("readout of %04x during the CLEAR write returned %016x", request_address[t],
                         tagged_value[t]));
      end
      else begin
        if (tagged_value[t] !== 64'd0)
          fail($sformatf("readout of %04x after the sweep returned %016x", request_address[t], tagged_value[t]));
        if (request_cycle[t] - written < 1024)
          fail($sformatf("readout taken %0d cycles after CLEAR, inside the sweep", request_cycle[t] - written));
      end
    end
    clear_sums_wait();
    random_sums(100, list);
    read_list(list, 0, 0);
    wait_responses();
  endtask

  task automatic clear_sums_wait();
    logic [31:0] data;
    int waited;
    waited = 0;
    forever begin
      rd(REG_STATUS, data);
      if (!data[1] || waited > 40)
        break;
      waited++;
      clk_wait(40);
    end
    if (data[1])
      fail("clear sweep never ended");
    model.sweep = 0;
  endtask

  // A and B to bank 0, then C to bank 4, offered back to back while every lane takes an update
  // in every issue cycle. They wait for free slots and must each come back once, in order.
  task automatic readout_in_stream();
    logic [12:0] used[$];
    logic [12:0] target[3];
    logic [12:0] candidates[$];
    int first;

    // sums below index 256, which the 9 x 9 box at F = 4 leaves alone
    used_sums(used);
    for (int i = 0; i < 3; i++) begin
      candidates = {};
      foreach (used[n])
        if (used[n][12:10] == ((i == 2) ? 3'd4 : 3'd0) && used[n][9:0] < 256 && (i != 1 || used[n] != target[0]))
          candidates.push_back(used[n]);
      if (candidates.size() > 0)
        target[i] = candidates[random_range(0, candidates.size() - 1)];
      else
        target[i] = {(i == 2) ? 3'd4 : 3'd0, 10'(100 + i)};
    end

    for (int f = 0; f < FACE_COUNT; f++) begin
      set_geometry(f, 9, 9);
      set_base(f, 256 + 128 * f);
      set_map(f, random_map());
    end
    wr(REG_NFREQ_ACT, 4, 0);
    arm_and_start(4);
    for (int i = 0; i < 3; i++)
      tagged_value.delete(3000 + i);
    first = beats_taken;
    fork
      send_steps(2, 16);
      begin
        wait (beats_taken >= first + 250);
        for (int i = 0; i < 3; i++) begin
          request_tag = 3000 + i;
          request(target[i], 1'b0);
        end
        request_tag = -1;
        request_idle();
      end
    join
    wait_steps(model.steps);
    wait_responses();
    stop_run();

    for (int i = 0; i < 3; i++)
      if (!tagged_value.exists(3000 + i))
        fail($sformatf("readout %0d of %04x offered in a streaming step was lost", i, target[i]));
    if (tagged_value.exists(3000) && tagged_value.exists(3001) && tagged_value.exists(3002)) begin
      $display("readouts in a streaming step: %04x %04x %04x answered %0d, %0d and %0d cycles after the first was taken",
               target[0], target[1], target[2], response_cycle[3000] - request_cycle[3000],
               response_cycle[3001] - request_cycle[3000], response_cycle[3002] - request_cycle[3000]);
      if (!(response_cycle[3000] < response_cycle[3001] && response_cycle[3001] < response_cycle[3002]))
        fail("readouts offered in a streaming step came back out of order");
      if (response_cycle[3000] - request_cycle[3000] <= READOUT_LATENCY)
        fail("readout offered in a streaming step found its lane free at once");
    end
    read_used(0);
  endtask

  task automatic test_readout();
    logic [12:0] list[$];
    logic [12:0] used[$];
    power_on();
    clear_sums();
    wr(REG_SCALE, 4, 0);
    set_random_box(7, 4, 1'b0);
    arm_and_start(4);
    run_checked_steps(2, 16);
    stop_run();

    idle_readouts(40);

    used_sums(used);
    list = {};
    repeat (150)
      list.push_back(used[random_range(0, used.size() - 1)]);
    read_list(list, 0, 0);
    wait_responses();

    rd_ready_mode = 1;
    random_sums(100, list);
    repeat (100)
      list.push_back(used[random_range(0, used.size() - 1)]);
    read_list(list, 2, 3);
    wait_responses();
    rd_ready_mode = 0;

    outstanding_limit();
    readout_in_stream();
    clear_race();
    clear_burst();
    sweep_order();
    check_regs();
    require_latency();
  endtask

  // core reset

  // A reset of minimum length at a random time while beats flow and readouts wait.
  task automatic mid_traffic_reset();
    realtime released;
    logic [12:0] quiet[$];
    logic [12:0] list[$];
    quiet_sums(1, quiet);
    random_sums(10, list);
    rd_ready_mode = 2;
    request_check = 1'b0;
    fork
      send_steps(1000, 16);
      read_list(list, 0, 3);
      begin
        clk_wait(random_range(150, 400));
        #(real'($urandom_range(99)) / 10.0);
        traffic_abort = 1'b1;
        forget_config_sums();
        core_reset_start();
        #(CORE_RESET_NS);
      end
    join
    rd_ready_mode = 0;
    request_check = 1'b1;
    rst_n = 1'b1;
    released = $realtime;
    traffic_abort = 1'b0;

    // accesses offered in the first cycle after the reset
    fork
      begin
        if (quiet.size() > 0) begin
          request(quiet[0], 1'b0);
          request_idle();
        end
      end
      first_read(REG_ID, 1'b1);
      begin
        fs_valid = 1'b1;
        fs_sof = 1'b1;
        fs_face = 3'(random_range(0, 5));
        clk_wait(30);
        face_idle();
      end
    join
    wait_responses();
    await_core_apb(released);
    check_regs();
  endtask

  // Keeps a reset edge clear of the APB sampling point, whose outcome would be a race.
  function automatic real clear_of_pclk(real offset);
    real phase;
    phase = DRIVE + offset;
    while (phase >= pclk_period)
      phase -= pclk_period;
    if (phase > pclk_period - 0.6 || phase < 0.2)
      return offset + 0.9;
    return offset;
  endfunction

  // Judges an APB answer against a core reset by the pclk edge at which apb_ready rose, one
  // period before the master saw it. The APB side sees the reset two edges late, so up to 2 pclk
  // cycles into the reset either the true answer or apb_slverr with zero data is legal. Gives an
  // empty string for a legal answer. A write's data is not compared, since none is defined.
  function automatic string core_reset_answer(realtime seen, realtime reset_time, logic slverr,
                                              logic [31:0] data, bit true_slverr, bit check_data,
                                              logic [31:0] true_data);
    real rise;
    bit  true_answer;
    bit  cut_answer;
    rise = seen + PRE - pclk_period - reset_time;
    true_answer = slverr === true_slverr && (!check_data || data === true_data);
    cut_answer = slverr === 1'b1 && data === '0;
    if (rise < 0.0 && !true_answer)
      return "answered before the reset without its true answer";
    if (rise >= 0.0 && rise <= 2.0 * pclk_period && !true_answer && !cut_answer)
      return $sformatf("answered %0.1f ns after the reset with neither its true answer nor apb_slverr and zero data",
                       rise);
    if (rise > 2.0 * pclk_period && !cut_answer)
      return $sformatf("answered %0.1f ns after the reset without apb_slverr and zero data", rise);
    return "";
  endfunction

  task automatic apb_core_reset_sweep(bit write);
    realtime reset_time;
    realtime released;
    logic [11:0] address;
    logic [31:0] data;
    bit refused;
    logic [31:0] got;
    bit got_slverr;
    realtime got_time;
    real offset;
    logic [31:0] enable;
    string problem;
    string kind;
    int late_answers;

    kind = write ? "write" : "read";
    late_answers = 0;
    for (int n = 0; n < 60; n++) begin
      offset = clear_of_pclk(n * 3.3);
      wr(REG_SCALE, 9, 0);
      wr(REG_IRQ_ENABLE, 3, 0);
      if (write) begin
        address = (n % 2) ? REG_MAP + 4 : REG_BASE + 4;
        data = (n % 2) ? {8'd0, 21'd0, 3'd1} : 32'(random_range(1, 1023));
      end
      else begin
        address = REG_SCALE;
        data = '0;
      end
      refused = write ? model.write_reg(address, data) : 1'b0;
      fork
        begin
          apb_access(write, address, data);
          got = apb_last_rdata;
          got_slverr = apb_last_slverr;
          got_time = apb_done_time;
        end
        begin
          @(posedge pclk);
          #(DRIVE + offset);
          reset_time = $realtime;
          core_reset_start();
          #(CORE_RESET_NS);
          rst_n = 1'b1;
          if (trace_apb)
            $display("core reset %0.1f to %0.1f ns", reset_time, $realtime);
          while (apb_busy)
            #(0.1);
          released = $realtime;
          if (n % 2)
            first_read(REG_SCALE, 1'b1);
          else begin
            enable = 32'(random_range(4, 7));
            apb_access(1'b1, REG_IRQ_ENABLE, enable, 1'b1);
            if (!apb_last_slverr)
              model.irq_enable = enable[2:0];
          end
        end
      join
      await_core_apb(released);

      problem = core_reset_answer(got_time, reset_time, got_slverr, got, refused, !write, 32'd9);
      if (problem != "")
        fail($sformatf("%s %03x with a core reset %0.1f ns in: %s (%08x, slverr %b, expected slverr %b)",
                       kind, address, offset, problem, got, got_slverr, refused));
      else if (got_slverr === 1'b0 && got_time + PRE - pclk_period > reset_time)
        late_answers++;
      rd_check(REG_IRQ_ENABLE);
      rd_check(REG_SCALE);
      rd_check(address);
      rd_check(REG_STATUS);
    end
    $display("%0d %ss ended without apb_slverr after the core reset had started", late_answers, kind);
  endtask

  task automatic test_reset_core();
    power_on();
    clear_sums();

    // known sums below index 512, which the runs under reset leave alone
    wr(REG_SCALE, 5, 0);
    set_random_box(5, 2, 1'b0);
    arm_and_start(2);
    run_checked_steps(2, 16);
    stop_run();

    for (int n = 0; n < 3; n++) begin
      wr(REG_SCALE, 6, 0);
      for (int f = 0; f < FACE_COUNT; f++) begin
        set_geometry(f, random_range(2, 5), random_range(2, 5));
        set_base(f, 512 + 48 * f);
        set_map(f, random_map());
      end
      wr(REG_NFREQ_ACT, 3, 0);
      arm_and_start(3);
      mid_traffic_reset();
    end

    apb_core_reset_sweep(1'b1);
    apb_core_reset_sweep(1'b0);
    normal_run();
  endtask

  // APB reset

  bit traffic_stop = 1'b0;
  bit driver_busy = 1'b0;

  task automatic background_steps(int bits);
    driver_busy = 1'b1;
    while (!traffic_stop && !traffic_abort)
      send_step(bits);
    face_idle();
    driver_busy = 1'b0;
  endtask

  function automatic logic [11:0] stable_register();
    case (random_range(0, 4))
      0: return REG_ID;
      1: return REG_GEOM + 12'(4 * random_range(0, 5));
      2: return REG_BASE + 12'(4 * random_range(0, 5));
      3: return REG_MAP + 12'(4 * random_range(0, 5));
      default: return REG_NFREQ_ACT;
    endcase
  endfunction

  // Access A is cut by presetn at the given offset; access B follows in the first cycle after it.
  task automatic apb_reset_case(int kind, real offset);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    bit refused;
    logic [31:0] old_enable;
    logic [31:0] got;
    bit got_slverr;
    bit got_aborted;
    int second;
    logic [11:0] second_address;
    logic [31:0] enable;

    old_enable = model.irq_enable;
    case (kind)
      0: begin
        address = stable_register();
        data = '0;
      end
      1: begin
        address = REG_IRQ_ENABLE;
        data = 32'(random_range(0, 7));
      end
      default: begin
        address = (random_range(0, 1) == 0) ? REG_NFREQ_ACT : 12'h030;
        data = 32'd0;
      end
    endcase
    expected = model.read_reg(address);
    refused = (kind == 0) ? 1'b0 : model.write_reg(address, data);
    if (kind == 1)
      model.irq_enable = old_enable[2:0];
    second = random_range(0, 2);

    fork
      begin
        apb_access(kind != 0, address, data);
        got = apb_last_rdata;
        got_slverr = apb_last_slverr;
        got_aborted = apb_last_aborted;
      end
      begin
        @(posedge pclk);
        #(DRIVE + clear_of_pclk(offset));
        presetn = 1'b0;
        #(APB_RESET_NS);
        presetn = 1'b1;
        while (apb_busy)
          #(0.1);
        case (second)
          0: begin
            second_address = stable_register();
            apb_access(1'b0, second_address, '0, 1'b1);
            if (apb_last_slverr !== 1'b0 || apb_last_rdata !== model.read_reg(second_address))
              fail($sformatf("first read %03x after presetn: %08x slverr %b, expected %08x", second_address,
                             apb_last_rdata, apb_last_slverr, model.read_reg(second_address)));
          end
          1: begin
            enable = 32'(random_range(0, 7));
            apb_access(1'b1, REG_IRQ_ENABLE, enable, 1'b1);
            if (apb_last_slverr !== 1'b0)
              fail("first write after presetn refused");
          end
          default: begin
            apb_access(1'b1, REG_GEOM + 12'(4 * random_range(0, 5)), 32'h0001_0001, 1'b1);
            if (apb_last_slverr !== 1'b1)
              fail("GEOM of one sample taken after presetn");
          end
        endcase
        if (apb_last_waits == 0)
          fail("first access after presetn completed without a wait state");
      end
    join

    if (!got_aborted) begin
      if (got_slverr !== refused)
        fail($sformatf("access %03x before presetn: slverr %b, expected %b", address, got_slverr, refused));
      if (kind == 0 && got !== expected)
        fail($sformatf("read %03x before presetn returned %08x, expected %08x", address, got, expected));
      if (kind == 1)
        model.irq_enable = data[2:0];
    end

    // a write cut by presetn may have been done by the core, but never after the next access
    rd(REG_IRQ_ENABLE, got);
    if (second == 1) begin
      if (got !== enable)
        fail($sformatf("IRQ_ENABLE %08x after the first write of %08x", got, enable));
    end
    else if (kind == 1 && got_aborted) begin
      if (got !== {29'd0, old_enable[2:0]} && got !== {29'd0, data[2:0]})
        fail($sformatf("IRQ_ENABLE %08x, expected %08x or %08x", got, old_enable, data));
    end
    else if (got !== {29'd0, model.irq_enable})
      fail($sformatf("IRQ_ENABLE %08x, expected %08x", got, model.irq_enable));
    model.irq_enable = got[2:0];
  endtask

  task automatic test_reset_apb();
    power_on();
    clear_sums();
    wr(REG_SCALE, 8, 0);
    set_random_box(6, 3, 1'b0);
    arm_and_start(3);
    traffic_stop = 1'b0;
    fork
      background_steps(16);
    join_none
    for (int kind = 0; kind < 3; kind++)
      for (int n = 0; n < 50; n++)
        apb_reset_case(kind, n * 3.3);

    // idle core as well
    traffic_stop = 1'b1;
    while (driver_busy)
      clk_wait(1);
    wait_steps(model.steps);
    stop_run();
    read_used(0);
    for (int n = 0; n < 20; n++)
      apb_reset_case(random_range(0, 2), real'($urandom_range(1600)) / 10.0);
    check_regs();
  endtask

  // both resets

  task automatic test_reset_both();
    realtime released;
    logic [12:0] quiet[$];
    logic [12:0] list[$];
    power_on();
    clear_sums();
    for (int n = 0; n < 4; n++) begin
      wr(REG_SCALE, with_junk(32'(random_range(4, 8)), 5), 0);
      set_random_box(6, random_range(1, 4), 1'($urandom));
      wr(REG_IRQ_ENABLE, 32'(random_range(0, 7)), 0);
      arm_and_start(model.nfreq_act);
      quiet_sums(1, quiet);
      random_sums(12, list);
      rd_ready_mode = 1;
      request_check = 1'b0;
      traffic_stop = 1'b0;
      fork
        send_steps(1000, 16);
        read_list(list, 0, 4);
        begin
          while (!traffic_abort) begin
            apb_access(1'b0, stable_register(), '0);
            clk_wait(random_range(0, 10));
          end
        end
        begin
          clk_wait(random_range(100, 600));
          #(real'($urandom_range(199)) / 10.0);
          traffic_abort = 1'b1;
          forget_config_sums();
          core_reset_start();
          presetn = 1'b0;
          #(CORE_RESET_NS);
          if ($urandom_range(1)) begin
            rst_n = 1'b1;
            #(real'($urandom_range(150)) / 10.0);
            presetn = 1'b1;
          end
          else begin
            presetn = 1'b1;
            #(real'($urandom_range(150)) / 10.0);
            rst_n = 1'b1;
          end
        end
      join
      released = $realtime;
      rd_ready_mode = 0;
      request_check = 1'b1;
      traffic_abort = 1'b0;
      fork
        first_read(REG_ID, 1'b1);
        begin
          if (quiet.size() > 0 && model.known[quiet[0][12:10]][quiet[0][9:0]]) begin
            request(quiet[0], 1'b0);
            request_idle();
          end
        end
      join
      wait_responses();
      await_core_apb(released);
      check_regs();
    end
    normal_run();
  endtask

  // tiny box

  // Writes a command until it is taken, as a host would while RUNNING is still high.
  task automatic command_retry(input logic [3:0] bits, output int tries);
    tries = 0;
    do begin
      apb_access(1'b1, REG_CTRL, {28'd0, bits});
      tries++;
    end while (apb_last_slverr !== 1'b0 && tries < 60);
    if (apb_last_slverr !== 1'b0)
      fail($sformatf("command %04b still refused after %0d writes", bits, tries));
  endtask

  // STOP lands around the last beat of a step, from inside the step to just after it,
  // while that step's marker may still wait for its spacing. CLEAR, readouts or a new
  // START follow as soon as they are taken, and must find the whole step written.
  task automatic stop_race();
    int bases[FACE_COUNT] = '{0, 1, 2, 1021, 1022, 1023};
    int order[FACE_COUNT];
    logic [12:0] list[$];
    logic [31:0] data;
    int ahead;
    int step_beats;
    int first;
    int waited;
    int tries;

    random_order(order);
    step_beats = 0;
    for (int f = 0; f < FACE_COUNT; f++) begin
      set_geometry(f, random_range(2, 3), 2);
      set_base(f, bases[order[f]]);
      set_map(f, random_map());
      step_beats += model.cols[f] * model.rows[f];
    end
    wr(REG_NFREQ_ACT, 1, 0);
    arm_and_start(1);

    for (int n = 0; n < 12; n++) begin
      // seeds for the quick restart, written while running
      if (n % 3 == 1)
        set_seed(0, random_sample(17), random_sample(17), random_sample(17), random_sample(17));

      // The write starts some beats before the end of the second step, never before its first
      // beat, or some cycles after its last beat. It takes about 8 cycles to land.
      first = beats_taken;
      fork
        send_steps(2, 14);
        begin
          if (n < 6) begin
            ahead = (n == 0) ? step_beats - 1 : (n < 4) ? 20 - 4 * n : 17 - 3 * n;
            wait (beats_taken >= first + 2 * step_beats - ahead);
          end
          else begin
            wait (beats_taken == first + 2 * step_beats);
            clk_wait((n - 6) * (n - 5) / 2);
          end
          apb_access(1'b1, REG_CTRL, {28'd0, CMD_STOP});
          if (apb_last_slverr !== 1'b0)
            fail("STOP refused while running");
        end
      join
      fs_allowed = 1'b0;
      model.running = 0;
      model.stopping = 0;

      case (n % 3)
        0: begin
          command_retry(CMD_CLEAR, tries);
          void'(model.command(CMD_CLEAR));
          clear_sums_wait();
          list = {};
          for (int f = 0; f < FACE_COUNT; f++)
            for (int b = 0; b < BANK_COUNT; b++)
              list.push_back({3'(b), 10'(model.base[f])});
          read_list(list, 0, 0);
          wait_responses();
          rd_check(REG_STATUS);
          arm_and_start(1);
        end
        1: begin
          // ARM and START as soon as RUNNING falls, so that the load of this START has to wait
          // for the marker spacing. Every ARM refused before that is late.
          command_retry(CMD_ARM, tries);
          if (tries > 1)
            model.set_error(ERROR_ARM_LATE);
          void'(model.command(CMD_ARM));
          command_retry(CMD_START, tries);
          void'(model.command(CMD_START));
          seeds_behind_start();
        end
        default: begin
          waited = 0;
          do begin
            rd(REG_STATUS, data);
            waited++;
          end while (data[0] && waited < 60);
          if (data[0])
            fail("RUNNING still high 60 reads after STOP");
          used_sums(list);
          read_list(list, 0, 0);
          wait_responses();
          rd_check(REG_STATUS);
          arm_and_start(1);
        end
      endcase
    end
    stop_run();
  endtask

  // Boxes of 1 x 1 to 4 x 4 cells a face at every frequency held, in bursts of back-to-back
  // steps with every sum read after each burst. Each step rotates the phasors, so a step with
  // a wrong phasor shows in the sums at the end of its burst. Steps of 2 x 2 samples are
  // shorter than ROTATE_CYCLES, and their markers wait for the spacing.
  task automatic short_steps();
    int sides[3] = '{2, 3, 5};
    int bursts[4] = '{1, 1, 3, 5};
    int next;
    for (int segment = 0; segment < 3; segment++) begin
      next = 0;
      for (int f = 0; f < FACE_COUNT; f++) begin
        set_geometry(f, sides[segment], (segment == 1 && f % 2 == 1) ? 2 : sides[segment]);
        set_base(f, next);
        set_map(f, random_map());
        next += pair_count(model.cols[f], model.rows[f]) * NFREQ;
      end
      wr(REG_NFREQ_ACT, NFREQ, 0);
      arm_and_start(NFREQ);
      foreach (bursts[b]) begin
        send_steps(bursts[b], 14);
        wait_steps(model.steps);
        read_used(b % 2);
      end
      stop_run();
    end
  endtask

  task automatic test_tiny();
    int freq_count[4] = '{1, 2, 4, 2};
    int base;
    logic [12:0] quiet[$];
    power_on();
    clear_sums();
    wr(REG_SCALE, 6, 0);
    for (int segment = 0; segment < 4; segment++) begin
      base = 200 * segment + random_range(0, 50);
      for (int f = 0; f < FACE_COUNT; f++) begin
        set_geometry(f, 2, 2);
        set_base(f, base);
        set_map(f, random_map());
      end
      wr(REG_NFREQ_ACT, freq_count[segment], 0);
      set_frequencies(freq_count[segment]);

      // period of 257 steps, whose step phasor has a magnitude just above one
      if (segment == 3) begin
        set_phasor(REG_STEP_RE, round_real(65536.0 * $cos(2.0 * 3.14159265358979 / 257.0)));
        set_phasor(REG_STEP_RE + 4, round_real(-65536.0 * $sin(2.0 * 3.14159265358979 / 257.0)));
        set_seed(0, 65536, 0, round_real(65536.0 * $cos(3.14159265358979 / 257.0)),
                 round_real(-65536.0 * $sin(3.14159265358979 / 257.0)));
      end
      wr(REG_CTRL, {28'd0, CMD_ARM}, 0);
      start_run();
      for (int chunk = 0; chunk < (segment == 3 ? 7 : 2); chunk++) begin
        quiet_sums(16, quiet);
        fork
          send_steps(10, 14);
          read_list(quiet, 0, 8);
        join
        wait_steps(model.steps);
        wait_responses();
        read_used(segment == 3 ? 1 : 2);
      end
      stop_run();
    end
    short_steps();
    stop_race();
    check_regs();
    idle_readouts(10);
    require_latency();
  endtask

  // saturation

  task automatic saturation_step();
    wr(REG_CTRL, {28'd0, CMD_ARM}, 0);
    start_run();
    send_hot_step(8);
    wait_steps(1);
    stop_run();
  endtask

  task automatic test_saturation();
    int order[FACE_COUNT];
    int extremes[4] = '{32767, -32768, 32767, -32768};
    power_on();
    clear_sums();
    wr(REG_IRQ_ENABLE, 1 << IRQ_OVERFLOW, 0);

    // scale 0 with samples and phasors at full scale
    wr(REG_SCALE, 0, 0);
    random_order(order);
    for (int f = 0; f < FACE_COUNT; f++) begin
      set_geometry(f, 3, 3);
      set_base(f, 8 * order[f]);
      set_map(f, random_map());
    end
    wr(REG_NFREQ_ACT, 2, 0);
    set_seed(0, 131071, -131072, -131072, 131071);
    set_phasor(REG_STEP_RE, 65536);
    set_phasor(REG_STEP_RE + 4, 0);
    set_frequency(1, 77.5, 1.95);
    for (int f = 0; f < FACE_COUNT; f++)
      for (int comp = 0; comp < 4; comp++) begin
        hot[f][comp] = $urandom_range(3) == 0;
        hot_value[f][comp] = extremes[random_range(0, 3)];
      end
    saturation_step();
    if (model.overflow == 8'h00 || model.overflow == 8'hFF)
      $display("note: overflow pattern %02x does not split the banks", model.overflow);
    rd_check(REG_OVERFLOW);
    rd_check(REG_IRQ_STATUS);
    if (irq !== 1'b1)
      fail("irq low after an overflow with IRQ_ENABLE.OVERFLOW");
    read_used(0);

    // clamps in banks whose flag is still set raise no interrupt
    wr(REG_IRQ_STATUS, 32'h7, 0);
    saturation_step();
    rd_check(REG_OVERFLOW);
    rd_check(REG_IRQ_STATUS);
    read_used(0);

    // clear some flags, then overflow again
    wr(REG_OVERFLOW, with_junk(32'($urandom_range(255)), 8), 0);
    rd_check(REG_OVERFLOW);
    wr(REG_IRQ_STATUS, 1 << IRQ_OVERFLOW, 0);
    clk_wait(4);
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS.OVERFLOW was cleared");
    for (int f = 0; f < FACE_COUNT; f++)
      for (int comp = 0; comp < 4; comp++) begin
        hot[f][comp] = $urandom_range(2) == 0;
        hot_value[f][comp] = extremes[random_range(0, 3)];
      end
    saturation_step();
    check_regs();
    read_used(2);

    // product rounding at the edges, P = 2^32 at scales 1 and 31
    for (int f = 0; f < FACE_COUNT; f++)
      for (int comp = 0; comp < 4; comp++) begin
        hot[f][comp] = 1'b1;
        hot_value[f][comp] = (comp % 2) ? 32767 : -32768;
      end
    for (int i = 0; i < 3; i++) begin
      int scale_value;
      scale_value = (i == 0) ? 1 : (i == 1) ? 31 : random_range(2, 30);
      wr(REG_SCALE, 32'(scale_value), 0);
      set_seed(0, -131072, -131072, 131071, -131072);
      set_seed(1, -131072, 131071, -131072, -131072);
      saturation_step();
      read_used(1);
    end

    // rotation that clamps: step magnitude above one from near full scale
    for (int f = 0; f < FACE_COUNT; f++)
      for (int comp = 0; comp < 4; comp++)
        hot[f][comp] = 1'b0;
    wr(REG_SCALE, 10, 0);
    set_phasor(REG_STEP_RE, 70000);
    set_phasor(REG_STEP_RE + 4, 3000);
    set_phasor(REG_STEP_RE + 8, -100000);
    set_phasor(REG_STEP_RE + 12, -80000);
    set_seed(0, 131071, 131071, 120000, -131072);
    set_seed(1, 100000, -50000, -131072, 131071);
    wr(REG_CTRL, {28'd0, CMD_ARM}, 0);
    start_run();
    for (int n = 0; n < 4; n++) begin
      send_steps(1, 16);
      wait_steps(model.steps);
      read_used(2);
    end
    stop_run();
    check_regs();
    wr(REG_OVERFLOW, 32'hFF, 0);
    wr(REG_IRQ_STATUS, 32'h7, 0);
    check_regs();
  endtask

  // errors

  task automatic offer_refused_beat(int cycles);
    fs_valid = 1'b1;
    fs_sof = 1'b1;
    fs_face = 3'(random_range(0, 5));
    fs_data = random_beat(16);
    clk_wait(cycles);
    face_idle();
  endtask

  task automatic test_errors();
    logic [12:0] list[$];
    logic [23:0] map;
    int order[FACE_COUNT];
    beat_q_t beats;
    int target;
    power_on();
    clear_sums();
    wr(REG_IRQ_ENABLE, 1 << IRQ_ERROR, 0);

    // range rules while idle
    wr(REG_NFREQ_ACT, 0, 1);
    wr(REG_NFREQ_ACT, NFREQ + 1, 1);
    wr(REG_NFREQ_ACT, 31, 1);
    wr(REG_NFREQ_ACT, NFREQ, 0);
    wr(REG_NFREQ_ACT, 32'h0000_0023, 0);
    rd_check(REG_NFREQ_ACT);

    // address bits [1:0] are ignored
    wr(REG_SCALE | 12'h3, 32'd5, 0);
    rd_check(REG_SCALE | 12'h2);
    rd_check(REG_ID | 12'h1);
    wr(REG_GEOM, 32'h0002_0001, 1);
    wr(REG_GEOM + 4, 32'h0001_0002, 1);
    wr(REG_GEOM + 8, 32'h0002_0101, 1);
    wr(REG_GEOM + 12, 32'h0101_0002, 1);
    wr(REG_GEOM + 16, 32'h0000_0000, 1);
    wr(REG_GEOM + 20, 32'h01FF_01FF, 1);
    wr(REG_GEOM, 32'h0002_0100, 0);
    wr(REG_GEOM + 4, 32'h0100_0002, 0);
    wr(REG_GEOM + 8, 32'hFE03_FE04, 0);
    check_regs();

    // a mapping that is not a permutation is refused
    map = MAP_IDENTITY[23:0];
    map[23:21] = map[2:0];
    wr(REG_MAP + 8, {8'd0, map}, 1);
    for (int f = 0; f < FACE_COUNT; f++) begin
      map = random_map();
      set_map(f, map);
      map[3*random_range(0, 7) +: 3] = map[3*random_range(0, 7) +: 3] + 3'(random_range(1, 7));
      if (!is_permutation(map))
        wr(REG_MAP + 12'(4 * f), {8'd0, map}, 1);
    end

    // frequencies not held, unmapped addresses, commands with two bits
    wr(REG_STEP_RE + 12'(8 * NFREQ), 32'h100, 1);
    wr(REG_STEP_RE + 12'(8 * 31 + 4), 32'h100, 1);
    wr(REG_SEED + 12'(16 * NFREQ + 8), 32'h100, 1);
    wr(REG_SEED + 12'(16 * 31 + 12), 32'h100, 1);
    wr(12'h02C, 32'h1, 1);
    wr(12'h030, 32'h1, 1);
    wr(12'h03C, 32'h1, 1);
    wr(12'h058, 32'h0003_0003, 1);
    wr(12'h078, 32'h1, 1);
    wr(12'h098, {8'd0, MAP_IDENTITY[23:0]}, 1);
    wr(12'h0FC, 32'h1, 1);
    wr(12'h400, 32'h1, 1);
    wr(12'hFFC, 32'h1, 1);
    rd_check(12'h05C);
    rd_check(12'h0FC);
    rd_check(12'h800);
    wr(REG_CTRL, 32'h3, 1);
    wr(REG_CTRL, 32'h5, 1);
    wr(REG_CTRL, 32'h9, 1);
    wr(REG_CTRL, 32'hC, 1);
    wr(REG_CTRL, 32'hF, 1);
    wr(REG_CTRL, {28'd0, CMD_STOP}, 1);
    check_regs();

    // START refused while unarmed, then with a geometry one index too large
    random_order(order);
    for (int f = 0; f < FACE_COUNT; f++) begin
      set_geometry(f, 9, 9);
      set_base(f, 160 * order[f]);
    end
    wr(REG_NFREQ_ACT, 5, 0);
    wr(REG_SCALE, 4, 0);
    set_frequencies(5);
    start_run(1);
    if (irq !== 1'b1)
      fail("irq low after ERROR.START_UNARMED");
    rd_check(REG_ERROR);

    // the same error again raises no interrupt, since its bit is still set
    wr(REG_IRQ_STATUS, 32'h7, 0);
    start_run(1);
    rd_check(REG_IRQ_STATUS);
    if (irq !== 1'b0)
      fail("irq high after an error whose bit was already set");
    wr(REG_ERROR, 32'hF, 0);
    wr(REG_IRQ_STATUS, 32'h7, 0);
    wr(REG_CTRL, {28'd0, CMD_ARM}, 0);
    wr(REG_SEED, 32'h1234, 1);
    wr(REG_STEP_RE, 32'h10000, 0);
    rd_check(REG_STATUS);
    target = order[5];
    set_base(target, 865);
    start_run(1);
    rd_check(REG_ERROR);
    rd_check(REG_STATUS);
    offer_refused_beat(300);

    // the largest geometry at every frequency held
    set_geometry(target, 256, 256);
    wr(REG_NFREQ_ACT, NFREQ, 0);
    start_run(1);
    wr(REG_NFREQ_ACT, 5, 0);
    set_geometry(target, 9, 9);

    // every face at the last index exactly 1,023, then one index over
    set_base(target, 160 * order[target]);
    for (int f = 0; f < FACE_COUNT; f++) begin
      set_base(f, 864);
      start_run(0);
      stop_run();
      wr(REG_CTRL, {28'd0, CMD_ARM}, 0);
      set_base(f, 865);
      start_run(1);
      set_base(f, 160 * order[f]);
    end
    rd_check(REG_ERROR);

    // the last index exactly at 1,023 is taken, with an odd point count too
    set_base(target, 864);
    start_run(0);
    stop_run();
    wr(REG_CTRL, {28'd0, CMD_ARM}, 0);
    set_geometry(target, 4, 4);
    set_base(target, 1000);
    start_run(1);
    set_base(target, 999);
    start_run(0);
    rd_check(REG_STATUS);

    // configuration is refused while running, seeds only while armed
    wr(REG_NFREQ_ACT, 2, 1);
    wr(REG_SCALE, 2, 1);
    wr(REG_GEOM, 32'h0003_0003, 1);
    wr(REG_BASE, 32'd5, 1);
    wr(REG_MAP, {8'd0, random_map()}, 1);
    wr(REG_STEP_RE + 4, 32'h100, 1);
    wr(REG_CTRL, {28'd0, CMD_START}, 1);
    wr(REG_CTRL, {28'd0, CMD_CLEAR}, 1);
    wr(REG_SEED + 4, 32'h2345, 0);

    // ARM while running: SEED_STEP 0 is late, and a second ARM is refused with no error
    wr(REG_CTRL, {28'd0, CMD_ARM}, 1);
    rd_check(REG_ERROR);
    rd_check(REG_STATUS);
    wr(REG_CTRL, {16'd1, 12'd0, CMD_ARM}, 0);
    wr(REG_CTRL, {16'd2, 12'd0, CMD_ARM}, 1);
    wr(REG_SEED + 8, 32'h3456, 1);
    check_regs();
    wr(REG_ERROR, 32'h1F, 0);
    wr(REG_IRQ_STATUS, 32'h7, 0);

    // framing: a stray beat, an abandoned first row and faces 6 and 7, around six good faces
    random_order(order);
    send_beat(random_beat(16), 3'(order[0]), 1'b0);
    model.set_error(ERROR_FRAMING);
    face_idle();
    clk_wait(20);
    rd_check(REG_ERROR);
    if (irq !== 1'b1)
      fail("irq low after ERROR.FRAMING");
    wr(REG_ERROR, 32'h8, 0);
    wr(REG_IRQ_STATUS, 32'h4, 0);
    for (int i = 0; i < FACE_COUNT; i++) begin
      if (i == 2) begin
        int partial;
        beats = make_face(order[i], 16);
        partial = random_range(1, model.cols[order[i]]);
        for (int b = 0; b < partial; b++)
          send_beat(beats[b], 3'(order[i]), b == 0);
        model.set_error(ERROR_FRAMING);
      end
      if (i == 4) begin
        send_beat(random_beat(16), 3'(random_range(6, 7)), 1'b1);
        repeat (random_range(3, 20))
          send_beat(random_beat(16), 3'(order[i]), 1'b0);
        model.set_error(ERROR_FRAMING);
      end
      if (i == 3) begin
        face_idle();
        rd_check(REG_ERROR);
        wr(REG_ERROR, 32'h8, 0);
        wr(REG_IRQ_STATUS, 32'h4, 0);
      end
      send_face(order[i], make_face(order[i], 16));
    end
    model.end_step();
    face_idle();
    wait_steps(1);
    read_used(0);
    check_regs();

    // STOP in the middle of a step finishes that step
    random_order(order);
    for (int i = 0; i < 3; i++)
      send_face(order[i], make_face(order[i], 16));
    face_idle();
    wr(REG_CTRL, {28'd0, CMD_STOP}, 0);
    rd_check(REG_STATUS);
    for (int i = 3; i < FACE_COUNT; i++)
      send_face(order[i], make_face(order[i], 16));
    fs_allowed = 1'b0;
    model.end_step();
    offer_refused_beat(60);
    wait_steps(2);
    check_regs();
    read_used(0);

    // Seeds armed for a reseed start no run. While stopped, ARM is taken only for SEED_STEP 0,
    // and it replaces the reseed's.
    start_run(1);
    rd_check(REG_ERROR);
    wr(REG_CTRL, {16'd3, 12'd0, CMD_ARM}, 1);
    rd_check(REG_STATUS);
    wr(REG_CTRL, {16'd0, 12'($urandom) & 12'hFF0, CMD_ARM}, 0);
    start_run(0, {16'($urandom), 12'($urandom) & 12'hFF0});
    stop_run();
    check_regs();
    wr(REG_ERROR, 32'h1F, 0);
    wr(REG_IRQ_STATUS, 32'h7, 0);

    // commands and writes during a clear sweep
    wr(REG_CTRL, {28'd0, CMD_CLEAR}, 0);
    wr(REG_CTRL, {28'd0, CMD_CLEAR}, 1);
    wr(REG_CTRL, {28'd0, CMD_START}, 1);
    wr(REG_BASE + 4, 32'd7, 1);
    wr(REG_CTRL, {28'd0, CMD_ARM}, 0);
    clear_sums_wait();
    check_regs();
    random_sums(50, list);
    read_list(list, 0, 2);
    wait_responses();
    clear_then_start();
  endtask

  task automatic read_all_sums();
    logic [12:0] list[$];
    for (int a = 0; a < BANK_COUNT * DEPTH; a++)
      list.push_back(13'(a));
    read_list(list, 0, 0);
    wait_responses();
  endtask

  // A START written a few accesses after CLEAR is refused while the sweep runs, and every sum is
  // zero after the sweep. A START taken the moment the sweep ends must keep the sums of its run.
  task automatic clear_then_start();
    logic [31:0] data;
    int tries;
    bit taken;

    wr(REG_CTRL, {28'd0, CMD_ARM}, 0);
    start_run();
    run_checked_steps(1, 16);
    stop_run();
    wr(REG_CTRL, {28'd0, CMD_CLEAR}, 0);
    rd_check(REG_STATUS);
    wr(REG_CTRL, {28'd0, CMD_ARM}, 0);
    wr(REG_CTRL, {28'd0, CMD_START}, 1);
    rd_check(REG_STATUS);
    wr(REG_CTRL, {28'd0, CMD_START}, 1);
    clear_sums_wait();
    read_all_sums();

    // again, with START written until it is taken
    start_run();
    run_checked_steps(1, 16);
    stop_run();
    wr(REG_CTRL, {28'd0, CMD_CLEAR}, 0);
    wr(REG_CTRL, {28'd0, CMD_ARM}, 0);
    clk_wait(800);
    tries = 0;
    taken = 1'b0;
    fs_allowed = 1'b1;
    while (!taken && tries < 100) begin
      rd(REG_STATUS, data);
      apb_access(1'b1, REG_CTRL, {28'd0, CMD_START});
      taken = apb_last_slverr === 1'b0;
      if (!taken && !data[1])
        fail("START refused after STATUS.SWEEP had fallen");
      if (taken && tries == 0)
        fail("START taken 800 cycles into the clear sweep");
      tries++;
    end
    if (!taken)
      fail("START still refused 100 tries after CLEAR");
    model.sweep = 0;
    void'(model.command(CMD_START));
    $display("START taken at the end of the clear sweep after %0d tries", tries);
    run_checked_steps(1, 16);
    stop_run();
    read_all_sums();
    check_regs();
  endtask

  // reseed

  task automatic read_clear_check();
    wait_steps(model.steps);
    read_used(1);
  endtask

  task automatic test_reseed();
    power_on();
    clear_sums();
    wr(REG_SCALE, 6, 0);
    for (int f = 0; f < FACE_COUNT; f++) begin
      set_geometry(f, 2, 2);
      set_base(f, 2 * f);
      set_map(f, random_map());
    end
    wr(REG_NFREQ_ACT, 2, 0);
    wr(REG_IRQ_ENABLE, 1 << IRQ_ERROR, 0);
    set_frequencies(2);
    wr(REG_CTRL, {28'd0, CMD_ARM}, 0);
    start_seed_race();
    send_steps(1, 12);
    read_clear_check();

    // steps 1 to 1,022, checked every 128
    while (model.steps < 1023) begin
      send_steps((model.steps + 128 <= 1023) ? 128 : 1023 - model.steps, 12);
      read_clear_check();
    end

    // no seeds armed for step 1,024
    send_steps(1, 12);
    read_clear_check();
    rd_check(REG_ERROR);
    if (irq !== 1'b1)
      fail("irq low after ERROR.RESEED_UNARMED");

    // An ARM after the marker of step 1,023 is late and leaves the seeds writable. The seeds
    // are then armed for step 2,048.
    wr(REG_CTRL, {16'd1, 12'd0, CMD_ARM}, 1);
    rd_check(REG_ERROR);
    rd_check(REG_STATUS);
    for (int k = 0; k < 2; k++)
      set_seed(k, random_sample(17), random_sample(17), random_sample(17), random_sample(17));
    wr(REG_CTRL, {16'd2, 12'd0, CMD_ARM}, 0);
    wr(REG_CTRL, {16'd2, 12'd0, CMD_ARM}, 1);
    wr(REG_SEED + 4, 32'h1111, 1);
    rd_check(REG_STATUS);

    while (model.steps < 2047) begin
      send_steps((model.steps + 128 <= 2047) ? 128 : 2047 - model.steps, 12);
      read_clear_check();
    end
    rd_check(REG_STATUS);

    // Steps 2,047 to 2,050 back to back, so the reseed meets the shortest marker spacing.
    // Seed writes start as soon as the last beat of step 2,047 is taken.
    fork
      send_steps(4, 12);
      begin
        int taken;
        while (model.steps < 2048)
          @(clk_pre);
        seed_writes(8, taken);
        $display("seed writes right after the reseed step: %0d of 8 taken", taken);
      end
    join
    read_clear_check();
    rd_check(REG_STATUS);
    rd_check(REG_ERROR);

    // Seeds armed for a reseed start no run. While stopped, ARM is taken only for SEED_STEP 0.
    wr(REG_CTRL, {16'd3, 12'd0, CMD_ARM}, 0);
    stop_run();
    start_run(1);
    wr(REG_CTRL, {16'd1, 12'd0, CMD_ARM}, 1);
    rd_check(REG_STATUS);
    wr(REG_CTRL, {28'd0, CMD_ARM}, 0);
    start_run();
    send_steps(2, 12);
    read_clear_check();
    stop_run();
    check_regs();
  endtask

  // memory BIST

  task automatic pulse_mbist_start();
    mbist_start = 1'b1;
    clk_wait(1);
    mbist_start = 1'b0;
  endtask

  // BIST mode entered and then left while a clear sweep runs. The sums are not defined after
  // that, but the SRAM model reports any enable on the edges next to a change of *_BIST_EN,
  // and a CLEAR in functional mode must still zero the sums.
  task automatic bist_mode_in_sweep();
    logic [31:0] data;
    logic [12:0] list[$];
    wr(REG_CTRL, {28'd0, CMD_CLEAR}, 0);
    clk_wait(random_range(50, 400));
    mbist_en = 1'b1;
    clear_sums_wait();
    clk_wait(20);

    wr(REG_CTRL, {28'd0, CMD_CLEAR}, 0);
    clk_wait(random_range(50, 400));
    rd(REG_STATUS, data);
    if (!data[1])
      fail("STATUS.SWEEP low during a clear sweep in memory BIST mode");
    mbist_en = 1'b0;
    clear_sums_wait();

    model.forget_sums();
    clear_sums();
    random_sums(1000, list);
    read_list(list, 0, 0);
    wait_responses();
  endtask

  // A March test cut short by leaving BIST mode, then a whole one, which must pass.
  task automatic march_cut_short();
    int waited;
    mbist_en = 1'b1;
    clk_wait(10);
    pulse_mbist_start();
    clk_wait(random_range(300, 3000));
    mbist_en = 1'b0;
    clk_wait(3);
    if (mbist_done !== 1'b0)
      fail("mbist_done high after a March test cut short");
    clk_wait(100);
    mbist_en = 1'b1;
    clk_wait(10);
    pulse_mbist_start();
    clk_wait(2);
    waited = 0;
    while (mbist_done !== 1'b1 && waited < 20000) begin
      clk_wait(1);
      waited++;
    end
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
      fail($sformatf("memory BIST after one cut short: mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
    mbist_en = 1'b0;
    clk_wait(10);
    model.forget_sums();
    clear_sums();
  endtask

  task automatic test_bist();
    int waited;
    logic [12:0] list[$];
    power_on();
    clear_sums();

    // Sums in every bank, so the March test starts on words that are not zero and
    // must pass all the same.
    wr(REG_SCALE, 2, 0);
    for (int f = 0; f < FACE_COUNT; f++) begin
      set_geometry(f, 5, 5);
      set_base(f, 100 * f);
      set_map(f, random_map());
    end
    wr(REG_NFREQ_ACT, 2, 0);
    arm_and_start(2);
    run_checked_steps(1, 16);
    stop_run();

    mbist_en = 1'b1;
    clk_wait(5);
    if (mbist_done !== 1'b0)
      fail("mbist_done high before the first start");
    random_sums(1, list);
    fork
      request(list[0], 1'b0);
      begin
        clk_wait(60);
        traffic_abort = 1'b1;
      end
    join
    request_idle();
    clk_wait(2);
    traffic_abort = 1'b0;
    if (pending.size() != 0)
      fail("readout taken in memory BIST mode");
    rd_check(REG_ID);
    wr(REG_SCALE, 3, 0);
    rd_check(REG_SCALE);

    // nothing runs before a start, and a finished test holds its result until the next start
    for (int n = 0; n < 8000; n++) begin
      clk_wait(1);
      if (mbist_done !== 1'b0) begin
        fail("mbist_done high before mbist_start");
        break;
      end
    end

    // sums kept through BIST mode without a start
    // Only mbist_start may run the March test, so every sum must read back unchanged after a
    // long stay in BIST mode. A partition that starts on its own shows up here.
    mbist_en = 1'b0;
    clk_wait(10);
    read_used(0);
    mbist_en = 1'b1;
    clk_wait(10);
    if (mbist_done !== 1'b0)
      fail("mbist_done high after BIST mode was entered again");

    for (int run = 0; run < 2; run++) begin
      mbist_start = 1'b1;
      clk_wait(1);
      mbist_start = 1'b0;
      clk_wait(2);
      if (mbist_done !== 1'b0)
        fail("mbist_done still high after mbist_start");
      waited = 0;
      while (mbist_done !== 1'b1 && waited < 400000) begin
        clk_wait(1);
        waited++;
      end
      if (mbist_done !== 1'b1)
        fail("mbist_done never rose");
      $display("memory BIST took %0d cycles", waited);
      for (int n = 0; n < 8000; n++) begin
        if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) begin
          fail("mbist_done fell or mbist_fail rose before the next start");
          break;
        end
        clk_wait(1);
      end
    end

    mbist_en = 1'b0;
    clk_wait(3);
    if (mbist_done !== 1'b0)
      fail("mbist_done high after mbist_en fell");
    core_reset_start();
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    await_core_apb($realtime);
    model.forget_sums();
    check_regs();
    normal_run();
    march_cut_short();
    bist_mode_in_sweep();
  endtask

  // core reset during memory BIST

  // both results low for count cycles
  task automatic mbist_low(int count, string when);
    for (int n = 0; n < count; n++) begin
      clk_wait(1);
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
        fail($sformatf("mbist_done %b, mbist_fail %b %s", mbist_done, mbist_fail, when));
        break;
      end
    end
  endtask

  // Starts a March test and holds rst_n low for its minimum length from cycle `offset`, where
  // cycle 0 begins at the edge that took mbist_start. Returns 8 cycles after rst_n rose, the
  // earliest that a new start may come.
  task automatic march_reset(int offset);
    pulse_mbist_start();
    if (offset > 0)
      clk_wait(offset);
    core_reset_start();
    fork
      #(CORE_RESET_NS);
      mbist_low(int'(CORE_RESET_NS / period) - 1, "in a core reset during memory BIST");
    join
    rst_n = 1'b1;
    mbist_low(8, "after a core reset during memory BIST");
  endtask

  // The next start must run a whole March test, with both results low until it ends. Gives the
  // edges from the one that took mbist_start to the one that raised mbist_done.
  task automatic march_after_reset(input bit expect_fail, output int cycles);
    pulse_mbist_start();
    cycles = 0;
    while (mbist_done === 1'b0 && mbist_fail === 1'b0 && cycles < 8000) begin
      clk_wait(1);
      cycles++;
    end
    if (mbist_done !== 1'b1)
      fail($sformatf("memory BIST after a core reset: mbist_done %b, mbist_fail %b after %0d cycles",
                     mbist_done, mbist_fail, cycles));
    else if (mbist_fail !== expect_fail)
      fail($sformatf("memory BIST after a core reset ended with mbist_fail %b, expected %b", mbist_fail,
                     expect_fail));
    else if (cycles < 6 * DEPTH)
      fail($sformatf("memory BIST after a core reset ended after %0d cycles, less than six passes of %0d words",
                     cycles, DEPTH));
    for (int n = 0; n < 100; n++) begin
      clk_wait(1);
      if (mbist_done !== 1'b1 || mbist_fail !== expect_fail) begin
        fail($sformatf("memory BIST after a core reset: result changed to mbist_done %b, mbist_fail %b",
                       mbist_done, mbist_fail));
        break;
      end
    end
  endtask

  // Core resets at five points of a March test, each followed by a whole test that must pass,
  // then a clear and a run in functional mode. The points are counted in cycles from the start
  // pulse, as march_reset does. A 256-word engine runs 6 x 256 + 4 cycles and a 1,024-word one
  // 6 x 1,024 + 4, and the start reaches the partitions two link registers after the row
  // buffers, so the row buffers' engine runs in cycles 1 to 1,540 and the partition engines in
  // cycles 3 to 6,150.
  task automatic test_bist_reset();
    int offsets[5];
    int cycles;
    int whole;

    // cycle of each reset, and where it falls in the partitions' and the row buffers' engines
    offsets[0] = 0;     // the start still in the links, no engine running
    offsets[1] = 203;   // up w0 at word 200 in both, which only writes
    offsets[2] = 1027;  // first cycle of up r0 w1; last cycle of down r0 w1 in the row buffers
    offsets[3] = 2051;  // last cycle of up r0 w1, with only the write of word 1,023 left; row buffers done
    offsets[4] = 5203;  // up r0 at word 76, which only reads; row buffers done

    power_on();
    mbist_en = 1'b1;
    clk_wait(10);
    whole = 0;
    foreach (offsets[i]) begin
      march_reset(offsets[i]);
      march_after_reset(1'b0, cycles);
      $display("memory BIST after a core reset in cycle %0d took %0d cycles", offsets[i], cycles);
      if (i == 0)
        whole = cycles;
      else if (cycles != whole)
        fail($sformatf("memory BIST after a core reset in cycle %0d took %0d cycles, the first one %0d",
                       offsets[i], cycles, whole));
    end

    // The March patterns were cut part-written, so no sum is known until the clear.
    mbist_en = 1'b0;
    clk_wait(3);
    if (mbist_done !== 1'b0)
      fail("mbist_done high after mbist_en fell");
    clk_wait(10);
    model.forget_sums();
    normal_run();
  endtask

  // random geometries

  // Every component of every face is a linear field sampled at its Yee position: E_u and H_v
  // at (c + 1/2, r), E_v and H_u at (c, r + 1/2). With unit phasors and SCALE 16 each sum is
  // one averaged component, which must equal the field at the cell centre (c + 1/2, r + 1/2),
  // rounded half up where the centre falls between two integers.
  task automatic linear_field();
    int slope_u[FACE_COUNT][4];
    int slope_v[FACE_COUNT][4];
    int offset[FACE_COUNT][4];
    int order[FACE_COUNT];
    int next;
    int cols;
    int rows;
    int twice;
    int expected;
    int tag;
    int point;
    int checked;
    beat_q_t beats;
    logic [63:0] beat;
    logic [63:0] got;

    next = 0;
    for (int f = 0; f < FACE_COUNT; f++) begin
      set_geometry(f, random_range(2, 12), random_range(2, 12));
      set_base(f, next);
      set_map(f, random_map());
      next += pair_count(model.cols[f], model.rows[f]);
      for (int comp = 0; comp < 4; comp++) begin
        // the slope across the half-cell offset is even, so every sample is an integer
        slope_u[f][comp] = random_range(-1000, 1000);
        slope_v[f][comp] = random_range(-1000, 1000);
        if (comp == 0 || comp == 3)
          slope_u[f][comp] &= ~1;
        else
          slope_v[f][comp] &= ~1;
        offset[f][comp] = random_range(-4000, 4000);
      end
    end
    wr(REG_NFREQ_ACT, 1, 0);
    wr(REG_SCALE, 16, 0);
    set_phasor(REG_STEP_RE, 65536);
    set_phasor(REG_STEP_RE + 4, 0);
    set_seed(0, 65536, 0, 65536, 0);
    wr(REG_CTRL, {28'd0, CMD_ARM}, 0);
    start_run();

    random_order(order);
    step_start = 1'b1;
    for (int i = 0; i < FACE_COUNT; i++) begin
      int f;
      f = order[i];
      beats = {};
      for (int r = 0; r < model.rows[f]; r++)
        for (int c = 0; c < model.cols[f]; c++) begin
          for (int comp = 0; comp < 4; comp++) begin
            if (comp == 0 || comp == 3)
              twice = slope_u[f][comp] * (2 * c + 1) + slope_v[f][comp] * 2 * r + 2 * offset[f][comp];
            else
              twice = slope_u[f][comp] * 2 * c + slope_v[f][comp] * (2 * r + 1) + 2 * offset[f][comp];
            beat[16*comp +: 16] = 16'(twice / 2);
          end
          beats.push_back(beat);
        end
      send_face(f, beats);
    end
    model.end_step();
    face_idle();
    wait_steps(1);
    stop_run();

    // every component of every point, read back
    tag = 5000;
    for (int f = 0; f < FACE_COUNT; f++)
      for (int p = 0; p < (model.cols[f] - 1) * (model.rows[f] - 1); p++)
        for (int comp = 0; comp < 4; comp++) begin
          tagged_value.delete(tag);
          request_tag = tag;
          request({model.map[f][3 * (4 * (p % 2) + comp) +: 3], 10'(model.base[f] + p / 2)}, 1'b0);
          tag++;
        end
    request_tag = -1;
    request_idle();
    wait_responses();

    tag = 5000;
    checked = 0;
    for (int f = 0; f < FACE_COUNT; f++)
      for (int r = 0; r < model.rows[f] - 1; r++)
        for (int c = 0; c < model.cols[f] - 1; c++)
          for (int comp = 0; comp < 4; comp++) begin
            twice = slope_u[f][comp] * (2 * c + 1) + slope_v[f][comp] * (2 * r + 1) + 2 * offset[f][comp];
            expected = (twice + 1) >>> 1;
            got = tagged_value.exists(tag) ? tagged_value[tag] : 64'hX;
            if (got !== {32'd0, 32'(expected)})
              fail($sformatf("face %0d cell (%0d, %0d) component %0d: sum %016x, field at the cell centre %0d",
                             f, r, c, comp, got, expected));
            checked++;
            tag++;
          end
    $display("linear field: %0d averaged components checked at their cell centres", checked);
  endtask

  task automatic test_random();
    int freq_count;
    logic [12:0] quiet[$];
    power_on();
    clear_sums();
    linear_field();
    beat_gap = 3;
    for (int segment = 0; segment < 3; segment++) begin
      wr(REG_SCALE, with_junk(32'(random_range(5, 9)), 5), 0);
      if (segment == 1) begin
        freq_count = 2;
        set_geometry(0, 256, 2);
        set_base(0, 0);
        set_geometry(1, 2, 256);
        set_base(1, 256);
        for (int f = 2; f < FACE_COUNT; f++) begin
          set_geometry(f, random_range(2, 6), random_range(2, 6));
          set_base(f, 512 + 100 * (f - 2));
        end
        for (int f = 0; f < FACE_COUNT; f++)
          set_map(f, random_map());
        wr(REG_NFREQ_ACT, 2, 0);
      end
      else begin
        freq_count = (segment == 2) ? NFREQ : random_range(1, NFREQ);
        set_random_box(segment == 2 ? 4 : 12, freq_count, segment == 0);
      end
      arm_and_start(freq_count);
      rd_ready_mode = 1;
      quiet_sums(20, quiet);
      fork
        send_steps(segment == 1 ? 1 : 3, 16);
        read_list(quiet, 0, 10);
      join
      wait_steps(model.steps);
      wait_responses();
      read_used(2, 2);
      rd_ready_mode = 0;
      stop_run();
    end
    beat_gap = 0;
    check_regs();
    idle_readouts(10);
    require_latency();
  endtask


  // APB sequences

  // One transfer of a sequence, after idle pclk cycles with apb_sel low, or none for a transfer
  // that follows the one before it with apb_sel held high.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    int          idle;
  } apb_transfer_t;

  apb_transfer_t transfers[$];

  function automatic void add_transfer(bit write, logic [11:0] address, logic [31:0] data, int idle);
    apb_transfer_t transfer;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.idle = idle;
    transfers.push_back(transfer);
  endfunction

  // Drives the sequence and checks each response against the model, in the order of the transfers.
  task automatic run_sequence();
    bit          refused;
    logic [31:0] expected;
    int          waits;
    int          back_to_back;
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
    back_to_back = 0;
    @(posedge pclk);
    #(DRIVE);
    foreach (transfers[i]) begin
      refused = transfers[i].write ? model.write_reg(transfers[i].address, transfers[i].data) : 1'b0;
      expected = transfers[i].write ? '0 : model.read_reg(transfers[i].address);
      if (transfers[i].idle > 0 || i == 0) begin
        apb_idle();
        repeat (transfers[i].idle) begin
          @(posedge pclk);
          #(DRIVE);
        end
      end
      else
        back_to_back++;

      // setup phase, then the access phase until apb_ready
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = transfers[i].write;
      apb_addr = transfers[i].address;
      apb_wdata = transfers[i].write ? transfers[i].data : $urandom;
      @(posedge pclk);
      #(DRIVE);
      apb_enable = 1'b1;
      waits = 0;
      forever begin
        @(pclk_pre);
        if (apb_ready === 1'b1 || waits > 2000)
          break;
        waits++;
      end
      if (waits > 2000)
        fail($sformatf("transfer %0d to %03x never completed", i, transfers[i].address));
      else if (apb_slverr !== refused)
        fail($sformatf("transfer %0d, %s %03x = %08x: slverr %b, expected %b", i, transfers[i].write ? "write" : "read",
                       transfers[i].address, transfers[i].data, apb_slverr, refused));
      else if (!transfers[i].write && apb_rdata !== expected)
        fail($sformatf("transfer %0d, read %03x: %08x, expected %08x", i, transfers[i].address, apb_rdata, expected));
      if (waits == 0)
        fail($sformatf("transfer %0d to %03x completed without a wait state", i, transfers[i].address));
      @(posedge pclk);
      #(DRIVE);
      apb_enable = 1'b0;
    end
    apb_idle();
    apb_busy = 1'b0;
    $display("APB sequence of %0d transfers, %0d of them back to back", transfers.size(), back_to_back);
    transfers.delete();
  endtask

  function automatic logic [11:0] random_register(output bit write_only);
    write_only = 1'b0;
    case (random_range(0, 13))
      0: return REG_SCALE;
      1: return REG_IRQ_ENABLE;
      2: return REG_NFREQ_ACT;
      3: return REG_GEOM + 12'(4 * random_range(0, 5));
      4: return REG_BASE + 12'(4 * random_range(0, 5));
      5: return REG_MAP + 12'(4 * random_range(0, 5));
      6: return REG_ID;
      7: return REG_CONFIG;
      8: return REG_STATUS;
      9: return random_range(0, 1) ? REG_ERROR : REG_IRQ_STATUS;
      10: begin
        write_only = 1'b1;
        return REG_STEP_RE + 12'(4 * random_range(0, 15));
      end
      11: begin
        write_only = 1'b1;
        return REG_SEED + 12'(4 * random_range(0, 31));
      end
      12: return random_range(0, 1) ? 12'h030 : 12'h0FC;
      default: return 12'h400 + 12'(4 * random_range(0, 767));
    endcase
  endfunction

  function automatic logic [31:0] random_value(logic [11:0] address);
    logic [23:0] map;
    case (address)
      REG_SCALE: return with_junk(32'(random_range(0, 31)), 5);
      REG_IRQ_ENABLE: return with_junk(32'(random_range(0, 7)), 3);
      REG_NFREQ_ACT: return 32'(random_range(0, NFREQ + 2));
      REG_ERROR, REG_IRQ_STATUS: return $urandom;
      default: ;
    endcase
    if (address >= REG_GEOM && address < REG_GEOM + 24)
      return {7'd0, 9'(random_range(1, 257)), 7'd0, 9'(random_range(1, 257))};
    if (address >= REG_BASE && address < REG_BASE + 24)
      return with_junk(32'(random_range(0, 1023)), 10);
    if (address >= REG_MAP && address < REG_MAP + 24) begin
      map = random_map();
      if (random_range(0, 2) == 0)
        map[3*random_range(0, 7) +: 3] = 3'(random_range(0, 7));
      return {8'd0, map};
    end
    return 32'(random_sample(18)) & 32'h3FFFF;
  endfunction

  task automatic test_apb_sequences();
    bit          write_only;
    logic [11:0] address;
    logic [23:0] map;
    power_on();

    // read after write, to the same register and to another
    add_transfer(1'b1, REG_SCALE, 32'd19, 2);
    add_transfer(1'b0, REG_SCALE, '0, 0);
    add_transfer(1'b1, REG_IRQ_ENABLE, 32'd5, 0);
    add_transfer(1'b0, REG_SCALE, '0, 0);
    add_transfer(1'b0, REG_IRQ_ENABLE, '0, 0);

    // write after read, then read back
    add_transfer(1'b0, REG_NFREQ_ACT, '0, 0);
    add_transfer(1'b1, REG_NFREQ_ACT, 32'd3, 0);
    add_transfer(1'b0, REG_NFREQ_ACT, '0, 0);

    // reads of different registers
    add_transfer(1'b0, REG_ID, '0, 0);
    add_transfer(1'b0, REG_CONFIG, '0, 0);
    add_transfer(1'b0, REG_GEOM + 8, '0, 0);
    add_transfer(1'b0, REG_MAP + 20, '0, 0);
    add_transfer(1'b0, 12'h030, '0, 0);
    add_transfer(1'b0, REG_STEP_RE + 4, '0, 0);
    add_transfer(1'b0, REG_ID | 12'h3, '0, 0);

    // writes back to back, then their read-back
    add_transfer(1'b1, REG_BASE + 4, 32'd333, 0);
    add_transfer(1'b1, REG_BASE + 8, 32'd666, 0);
    add_transfer(1'b1, REG_GEOM + 12, 32'h0007_0005, 0);
    add_transfer(1'b0, REG_BASE + 4, '0, 0);
    add_transfer(1'b0, REG_BASE + 8, '0, 0);
    add_transfer(1'b0, REG_GEOM + 12, '0, 0);

    // refused writes between taken ones
    map = MAP_IDENTITY[23:0];
    map[5:3] = map[2:0];
    add_transfer(1'b1, REG_NFREQ_ACT, 32'd0, 0);
    add_transfer(1'b1, REG_SCALE, 32'd7, 0);
    add_transfer(1'b1, 12'h030, 32'h1, 0);
    add_transfer(1'b0, REG_SCALE, '0, 0);
    add_transfer(1'b1, REG_MAP + 4, {8'd0, map}, 0);
    add_transfer(1'b0, REG_MAP + 4, '0, 0);
    add_transfer(1'b1, REG_CTRL, 32'h6, 0);
    add_transfer(1'b1, REG_CTRL, 32'h0, 0);
    add_transfer(1'b1, REG_CTRL, {28'd0, CMD_STOP}, 0);
    add_transfer(1'b0, REG_STATUS, '0, 0);

    // a seed write taken, then ARM, after which seed writes are refused
    add_transfer(1'b1, REG_SEED + 4, 32'h1_2345, 0);
    add_transfer(1'b1, REG_CTRL, {28'd0, CMD_ARM}, 0);
    add_transfer(1'b1, REG_SEED + 8, 32'h2_3456, 0);
    add_transfer(1'b0, REG_STATUS, '0, 0);

    // idle cycles before a transfer
    add_transfer(1'b1, REG_SCALE, 32'd11, 1);
    add_transfer(1'b0, REG_SCALE, '0, 2);
    add_transfer(1'b0, REG_ID, '0, 5);
    add_transfer(1'b1, REG_IRQ_ENABLE, 32'd2, 17);
    add_transfer(1'b0, REG_IRQ_ENABLE, '0, 0);
    add_transfer(1'b0, REG_BASE + 4, '0, 3);
    run_sequence();
    check_regs();

    // random registers, values and gaps, half of them back to back
    repeat (160) begin
      address = random_register(write_only) | 12'(random_range(0, 3));
      if (write_only || random_range(0, 1) == 0)
        add_transfer(1'b1, address, random_value({address[11:2], 2'b00}), random_range(0, 1) ? 0 : random_range(1, 4));
      else
        add_transfer(1'b0, address, '0, random_range(0, 1) ? 0 : random_range(1, 4));
    end
    run_sequence();
    check_regs();
  endtask

  // APB read cut by a core reset

  // Reads of ID and of SCALE, with rst_n asserted in each clk cycle of the read in turn and
  // just before and after each pclk edge. An access ends with its data or with apb_slverr and
  // zero data, one answered before the reset with its data, one answered more than 2 pclk cycles
  // after it with apb_slverr, and apb_rdata is never a partial word.
  task automatic apb_read_under_reset(input logic [11:0] address, input real offset);
    logic [31:0] expected;
    realtime     reset_time;
    realtime     released;
    logic [31:0] got;
    bit          got_slverr;
    realtime     got_time;
    string       problem;

    if (address == REG_SCALE)
      wr(REG_SCALE, 32'h15, 0);
    expected = model.read_reg(address);
    fork
      begin
        apb_access(1'b0, address, '0);
        got = apb_last_rdata;
        got_slverr = apb_last_slverr;
        got_time = apb_done_time;
      end
      begin
        @(posedge pclk);
        #(DRIVE + offset);
        reset_time = $realtime;
        core_reset_start();
        #(CORE_RESET_NS);
        rst_n = 1'b1;
        released = $realtime;
      end
    join
    while (apb_busy)
      #(0.1);
    if (trace_apb)
      $display("read %03x, reset %0.1f ns into the setup phase: %08x slverr %b, %0.1f ns after the reset", address,
               offset, got, got_slverr, got_time - reset_time);

    if (got !== expected && got !== '0)
      fail($sformatf("read %03x cut by a core reset %0.1f ns into it returned %08x, a partial word of %08x", address,
                     offset, got, expected));
    else begin
      problem = core_reset_answer(got_time, reset_time, got_slverr, got, 1'b0, 1'b1, expected);
      if (problem != "")
        fail($sformatf("read %03x with a core reset %0.1f ns into it: %s (%08x, slverr %b, expected %08x)", address,
                       offset, problem, got, got_slverr, expected));
    end
    await_core_apb(released);
    rd_check(REG_SCALE);
    rd_check(REG_STATUS);
  endtask

  task automatic test_apb_core_reset();
    int cases;
    power_on();
    cases = 0;
    for (int target = 0; target < 2; target++) begin
      for (int slot = 0; slot < 12; slot++)
        for (int phase = 0; phase < 2; phase++) begin
          apb_read_under_reset(target ? REG_SCALE : REG_ID, slot * period + (phase ? 6.3 : 1.1));
          cases++;
        end
      for (int edge_count = 1; edge_count <= 6; edge_count++)
        for (int side = 0; side < 2; side++) begin
          apb_read_under_reset(target ? REG_SCALE : REG_ID, edge_count * pclk_period - DRIVE + (side ? 0.1 : -0.1));
          cases++;
        end
    end
    $display("%0d reads cut by a core reset", cases);
    check_regs();
  endtask

  // core reset during a run

  // A core reset can change any sum when it comes during a run, so the banks are cleared after
  // it. Every sum must then read zero, and a new run must match the model.
  task automatic test_reset_in_run();
    realtime     released;
    logic [12:0] list[$];
    power_on();
    clear_sums();
    for (int n = 0; n < 2; n++) begin
      wr(REG_SCALE, with_junk(32'(random_range(4, 8)), 5), 0);
      set_random_box(6, random_range(1, 4), 1'($urandom));
      arm_and_start(model.nfreq_act);
      random_sums(12, list);
      request_check = 1'b0;
      rd_ready_mode = n + 1;
      fork
        send_steps(1000, 16);
        read_list(list, 0, 4);
        begin
          // mid-step with responses stalled, or just after the last beat of a step with
          // responses held
          if (n == 1)
            while (model.steps < 2)
              @(clk_pre);
          else
            clk_wait(random_range(150, 600));
          #(real'($urandom_range(99)) / 10.0);
          traffic_abort = 1'b1;
          core_reset_start();
          #(CORE_RESET_NS);
        end
      join
      rst_n = 1'b1;
      released = $realtime;
      traffic_abort = 1'b0;
      rd_ready_mode = 0;
      request_check = 1'b1;
      await_core_apb(released);
      model.forget_sums();
      check_regs();

      clear_sums();
      read_all_sums();

      wr(REG_SCALE, with_junk(32'(random_range(4, 8)), 5), 0);
      set_random_box(6, random_range(1, NFREQ), 1'($urandom));
      arm_and_start(model.nfreq_act);
      run_checked_steps(2, 16);
      stop_run();
      read_used(1);
    end
    check_regs();
  endtask

  // stop and restart at the reseed

  // Commands written back to back with apb_sel held high, each again until it is taken. Gives
  // the writes of the first command and the cycle at which each was taken.
  task automatic command_burst(input logic [3:0] commands[$], output int first_tries, output longint taken[$]);
    int tries;
    int waits;
    bit refused;
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
    taken = {};
    first_tries = 0;
    @(posedge pclk);
    #(DRIVE);
    foreach (commands[i]) begin
      tries = 0;
      do begin
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = 1'b1;
        apb_addr = REG_CTRL;
        apb_wdata = {28'd0, commands[i]};
        @(posedge pclk);
        #(DRIVE);
        apb_enable = 1'b1;
        waits = 0;
        forever begin
          @(pclk_pre);
          if (apb_ready === 1'b1 || waits > 2000)
            break;
          waits++;
        end
        refused = apb_slverr !== 1'b0;
        tries++;
        @(posedge pclk);
        #(DRIVE);
      end while (refused && tries < 60);
      if (refused)
        fail($sformatf("command %04b still refused after %0d writes", commands[i], tries));
      taken.push_back(cycle);
      if (i == 0)
        first_tries = tries;
    end
    apb_idle();
    apb_busy = 1'b0;
  endtask

  // Faces of 2 x 2 samples at F = 2 give steps shorter than ROTATE_CYCLES, so the markers go
  // 48 cycles apart. Steps 1,023 and 1,024 run back to back across the reseed, and a STOP is
  // taken during step 1,024. ARM and START follow back to back from its step done,
  // which is when RUNNING falls, so the load of the START waits for the marker spacing, and
  // seed writes follow right behind it. The new run's step 0 must use the seeds it armed,
  // and step 1,024 the reseeded phasors.
  task automatic test_step1023();
    int          tries;
    int          rises;
    longint      last_beat;
    longint      taken[$];
    longint      ready_cycle;
    power_on();
    clear_sums();
    wr(REG_SCALE, 6, 0);
    for (int f = 0; f < FACE_COUNT; f++) begin
      set_geometry(f, 2, 2);
      set_base(f, 2 * f);
      set_map(f, random_map());
    end
    wr(REG_NFREQ_ACT, 2, 0);
    wr(REG_IRQ_ENABLE, (1 << IRQ_ERROR) | (1 << IRQ_STEP_DONE), 0);
    set_frequencies(2);
    wr(REG_CTRL, {28'd0, CMD_ARM}, 0);
    start_run();

    // seeds of step 1,024, armed early
    for (int k = 0; k < 2; k++)
      set_seed(k, random_sample(17), random_sample(17), random_sample(17), random_sample(17));
    wr(REG_CTRL, {16'd1, 12'd0, CMD_ARM}, 0);

    while (model.steps < 1023) begin
      send_steps((model.steps + 256 <= 1023) ? 256 : 1023 - model.steps, 12);
      read_clear_check();
    end

    // The irq rises at the step done of steps 1,023 and 1,024. Every ARM refused before RUNNING
    // falls is late. Step 1,024 has ended by the time the START is taken, so the model sees
    // the steps first.
    wr(REG_IRQ_STATUS, 1 << IRQ_STEP_DONE, 0);
    rises = irq_rise.size();
    fork
      send_steps(2, 12);
      begin
        while (irq_rise.size() == rises)
          @(clk_pre);
        apb_access(1'b1, REG_CTRL, {28'd0, CMD_STOP});
        if (apb_last_slverr !== 1'b0)
          fail("STOP refused in step 1,024");
        wr(REG_IRQ_STATUS, 1 << IRQ_STEP_DONE, 0);
        while (irq_rise.size() < rises + 2)
          @(clk_pre);
        command_burst('{CMD_ARM, CMD_START}, tries, taken);
        model.running = 0;
        model.stopping = 0;
        if (tries > 1)
          model.set_error(ERROR_ARM_LATE);
        void'(model.command(CMD_ARM));
        void'(model.command(CMD_START));
        fork
          seeds_behind_start();
          begin
            while (fs_ready !== 1'b1)
              @(clk_pre);
            ready_cycle = cycle;
          end
        join
      end
    join
    last_beat = last_beat_cycle;
    $display("ARM and START taken %0d and %0d cycles after the last beat of step 1,024, fs_ready %0d cycles after START",
             taken[0] - last_beat, taken[1] - last_beat, ready_cycle - taken[1]);

    // the old run's last two steps, then the new run's first two
    read_used(1);
    send_steps(1, 12);
    read_clear_check();
    send_steps(1, 12);
    read_clear_check();
    stop_run();
    check_regs();
  endtask

  // memory BIST with a failing SRAM

  // Needs +sram_stuck=PATH:WORD:BIT:LEVEL, which holds one SRAM bit stuck in the SRAM model.
  task automatic test_mbist_stuck();
    string request;
    int    waited;
    int    after_reset;
    if (!$value$plusargs("sram_stuck=%s", request)) begin
      fail("test mbist_stuck needs +sram_stuck=PATH:WORD:BIT:LEVEL");
      return;
    end
    power_on();
    mbist_en = 1'b1;
    clk_wait(10);

    // A core reset once both faults have been read: the partition engines are in up r1 w0
    // and the row buffers' engine is done. The next whole test must find the fault again.
    march_reset(2103);
    march_after_reset(1'b1, after_reset);
    $display("memory BIST with %s after a core reset took %0d cycles, mbist_fail %b", request, after_reset,
             mbist_fail);

    // a start right after a failed test
    pulse_mbist_start();
    clk_wait(2);
    if (mbist_done !== 1'b0)
      fail("mbist_done still high after mbist_start");
    waited = 2;
    while (mbist_done !== 1'b1 && waited < 20000) begin
      clk_wait(1);
      waited++;
    end
    if (mbist_done !== 1'b1)
      fail("mbist_done never rose");
    $display("memory BIST with %s took %0d cycles, mbist_fail %b", request, waited, mbist_fail);
    if (waited != after_reset)
      fail($sformatf("memory BIST took %0d cycles, %0d after a core reset", waited, after_reset));
    for (int n = 0; n < 200; n++) begin
      if (mbist_done !== 1'b1 || mbist_fail !== 1'b1) begin
        fail($sformatf("memory BIST with a stuck bit: mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
        break;
      end
      clk_wait(1);
    end
    mbist_en = 1'b0;
    clk_wait(3);
    if (mbist_done !== 1'b0)
      fail("mbist_done high after mbist_en fell");
  endtask


  // main

  // +test=NAME runs one test. A comma-separated list runs several in turn in one simulation, each
  // from its own power-on reset.
  typedef enum {
    TEST_NONE,
    TEST_WORKLOAD,
    TEST_READOUT,
    TEST_RESET_CORE,
    TEST_RESET_APB,
    TEST_RESET_BOTH,
    TEST_TINY,
    TEST_SATURATION,
    TEST_ERRORS,
    TEST_RESEED,
    TEST_BIST,
    TEST_RANDOM,
    TEST_APB_SEQUENCES,
    TEST_APB_CORE_RESET,
    TEST_RESET_IN_RUN,
    TEST_STEP1023,
    TEST_MBIST_STUCK,
    TEST_BIST_RESET
  } test_e;

  test_e active_test = TEST_NONE;

  function automatic test_e test_code(string name);
    case (name)
      "workload": return TEST_WORKLOAD;
      "readout": return TEST_READOUT;
      "reset_core": return TEST_RESET_CORE;
      "reset_apb": return TEST_RESET_APB;
      "reset_both": return TEST_RESET_BOTH;
      "tiny": return TEST_TINY;
      "saturation": return TEST_SATURATION;
      "errors": return TEST_ERRORS;
      "reseed": return TEST_RESEED;
      "bist": return TEST_BIST;
      "random": return TEST_RANDOM;
      "apb_sequences": return TEST_APB_SEQUENCES;
      "apb_core_reset": return TEST_APB_CORE_RESET;
      "reset_in_run": return TEST_RESET_IN_RUN;
      "step1023": return TEST_STEP1023;
      "mbist_stuck": return TEST_MBIST_STUCK;
      "bist_reset": return TEST_BIST_RESET;
      default: return TEST_NONE;
    endcase
  endfunction

  function automatic real test_budget_ns(string name);
    if (name == "reseed")
      return 8.0e6;
    return 3.0e6;
  endfunction

  // Bench state that a test may leave behind. Nothing here draws a random number, so the first
  // test of a run sees the same stimulus as when it runs alone.
  task automatic fresh_bench();
    model = new(NFREQ);
    rd_ready_mode = 0;
    request_check = 1'b1;
    request_tag = -1;
    measure_latency = 1'b0;
    traffic_abort = 1'b0;
    traffic_stop = 1'b0;
    fs_allowed = 1'b0;
    beat_gap = 0;
    trace_index = -1;
    step_start = 1'b0;
    irq_rise.delete();
    step_first.delete();
    mbist_en = 1'b0;
    mbist_start = 1'b0;
    foreach (hot[f, comp])
      hot[f][comp] = 1'b0;
  endtask

  initial begin
    real watchdog_ns;
    int first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("step_limit=%d", step_limit));
    void'($value$plusargs("readout_limit=%d", readout_limit));
    trace_apb = $test$plusargs("trace_apb");
    void'($value$plusargs("print_limit=%d", print_limit));

    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end

    // The reset runs move pclk against clk, so that the reset edges meet every phase of it.
    foreach (test_list[i])
      if (test_list[i].substr(0, 5) == "reset_" || test_list[i] == "apb_core_reset")
        pclk_period = 20.06;
    void'($urandom(seed));
    model = new(NFREQ);
    apb_idle();
    request_idle();
    face_idle();
    fork
      run_clk();
      run_pclk();
    join_none

    watchdog_ns = 0.0;
    foreach (test_list[i])
      watchdog_ns += test_budget_ns(test_list[i]);
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    $display("test %s, seed %0d, clk %0.2f ns, pclk %0.2f ns", test_name, seed, period, pclk_period);
    foreach (test_list[i])
      if (test_code(test_list[i]) == TEST_NONE) begin
        fail($sformatf("unknown test %s", test_list[i]));
        finish_run();
      end
    started = 1'b1;
  end

  initial begin
    wait (started);
    foreach (test_list[i]) begin
      if (i > 0) begin
        $display("test %s", test_list[i]);
        fresh_bench();
      end
      active_test = test_code(test_list[i]);
      wait (active_test == TEST_NONE);
    end
    finish_run();
  end

  // Each test has its own process, which keeps every compiled process small.
  initial forever begin
    wait (active_test == TEST_WORKLOAD);
    test_workload();
    active_test = TEST_NONE;
  end

  initial forever begin
    wait (active_test == TEST_READOUT);
    test_readout();
    active_test = TEST_NONE;
  end

  initial forever begin
    wait (active_test == TEST_RESET_CORE);
    test_reset_core();
    active_test = TEST_NONE;
  end

  initial forever begin
    wait (active_test == TEST_RESET_APB);
    test_reset_apb();
    active_test = TEST_NONE;
  end

  initial forever begin
    wait (active_test == TEST_RESET_BOTH);
    test_reset_both();
    active_test = TEST_NONE;
  end

  initial forever begin
    wait (active_test == TEST_TINY);
    test_tiny();
    active_test = TEST_NONE;
  end

  initial forever begin
    wait (active_test == TEST_SATURATION);
    test_saturation();
    active_test = TEST_NONE;
  end

  initial forever begin
    wait (active_test == TEST_ERRORS);
    test_errors();
    active_test = TEST_NONE;
  end

  initial forever begin
    wait (active_test == TEST_RESEED);
    test_reseed();
    active_test = TEST_NONE;
  end

  initial forever begin
    wait (active_test == TEST_BIST);
    test_bist();
    active_test = TEST_NONE;
  end

  initial forever begin
    wait (active_test == TEST_RANDOM);
    test_random();
    active_test = TEST_NONE;
  end

  initial forever begin
    wait (active_test == TEST_APB_SEQUENCES);
    test_apb_sequences();
    active_test = TEST_NONE;
  end

  initial forever begin
    wait (active_test == TEST_APB_CORE_RESET);
    test_apb_core_reset();
    active_test = TEST_NONE;
  end

  initial forever begin
    wait (active_test == TEST_RESET_IN_RUN);
    test_reset_in_run();
    active_test = TEST_NONE;
  end

  initial forever begin
    wait (active_test == TEST_STEP1023);
    test_step1023();
    active_test = TEST_NONE;
  end

  initial forever begin
    wait (active_test == TEST_MBIST_STUCK);
    test_mbist_stuck();
    active_test = TEST_NONE;
  end

  initial forever begin
    wait (active_test == TEST_BIST_RESET);
    test_bist_reset();
    active_test = TEST_NONE;
  end

endmodule
