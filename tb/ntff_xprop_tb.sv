`timescale 1ns/1ps

// Four-state check of ntff_top: no control output unknown after reset
module ntff_xprop_tb;
  import ntff_pkg::*;

  localparam real CLK_NS = 10.0;
  localparam real PCLK_NS = 20.0;
  localparam real CORE_RESET_NS = 100.0;
  localparam real APB_RESET_NS = 100.0;
  localparam int IDLE_CYCLES = 400;

  // Every variable starts at X. Nothing is given an initial value.
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic fs_valid;
  logic fs_ready;
  logic [63:0] fs_data;
  logic [2:0] fs_face;
  logic fs_sof;
  logic rd_req_valid;
  logic rd_req_ready;
  logic [12:0] rd_req_addr;
  logic rd_req_clear;
  logic rd_valid;
  logic rd_ready;
  logic [63:0] rd_data;
  logic [12:0] rd_addr;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic irq;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic mbist_en;
  logic mbist_start;
  logic mbist_done;
  logic mbist_fail;

  ntff_top dut (.*);

  // partition controls
  logic [1:0] step_cmd[4];
  logic [1:0] upd_valid[4];
  logic [1:0] rdq_valid[4];
  logic [1:0] rsp_valid[4];

  assign step_cmd[0] = dut.u_part0.step_cmd;
  assign step_cmd[1] = dut.u_part1.step_cmd;
  assign step_cmd[2] = dut.u_part2.step_cmd;
  assign step_cmd[3] = dut.u_part3.step_cmd;
  assign upd_valid[0] = dut.u_part0.upd_valid;
  assign upd_valid[1] = dut.u_part1.upd_valid;
  assign upd_valid[2] = dut.u_part2.upd_valid;
  assign upd_valid[3] = dut.u_part3.upd_valid;
  assign rdq_valid[0] = dut.u_part0.rdq_valid;
  assign rdq_valid[1] = dut.u_part1.rdq_valid;
  assign rdq_valid[2] = dut.u_part2.rdq_valid;
  assign rdq_valid[3] = dut.u_part3.rdq_valid;
  assign rsp_valid[0] = dut.u_part0.rsp_valid;
  assign rsp_valid[1] = dut.u_part1.rsp_valid;
  assign rsp_valid[2] = dut.u_part2.rsp_valid;
  assign rsp_valid[3] = dut.u_part3.rsp_valid;

  // A unit phasor at SCALE 16 adds each averaged sample as it is. Each 2 x 2 face gives one
  // point, whose four components all six faces add into index 0 of banks 0 to 3.
  int expected_sum[8] = '{6, -15, 606, 66, 0, 0, 0, 0};

  int errors = 0;
  int checked = 0;
  int responses = 0;
  bit core_checks = 1'b0;
  bit apb_checks = 1'b0;

  task automatic unknown(input string name, input string value);
    errors = errors + 1;
    if (errors <= 20)
      $display("unknown at %0.1f ns: %s = %s", $realtime, name, value);
  endtask

  // clocks, from X to running
  initial begin
    #2.0;
    clk = 1'b0;
    forever begin
      #(CLK_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.7;
    pclk = 1'b0;
    forever begin
      #(PCLK_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // Outputs are checked on the falling edge, half a cycle away from any input change.
  always @(negedge clk) begin
    if (core_checks) begin
      checked = checked + 1;
      if ($isunknown(fs_ready))
        unknown("fs_ready", $sformatf("%b", fs_ready));
      if ($isunknown(rd_req_ready))
        unknown("rd_req_ready", $sformatf("%b", rd_req_ready));
      if ($isunknown(rd_valid))
        unknown("rd_valid", $sformatf("%b", rd_valid));
      if (rd_valid === 1'b1 && $isunknown({rd_addr, rd_data}))
        unknown("rd_addr, rd_data", $sformatf("%h %h", rd_addr, rd_data));
      if ($isunknown(irq))
        unknown("irq", $sformatf("%b", irq));
      if ($isunknown(mbist_done))
        unknown("mbist_done", $sformatf("%b", mbist_done));
      if ($isunknown(mbist_fail))
        unknown("mbist_fail", $sformatf("%b", mbist_fail));
      if ($isunknown(scan_out))
        unknown("scan_out", $sformatf("%b", scan_out));
      for (int p = 0; p < 4; p++) begin
        if ($isunknown(step_cmd[p]))
          unknown($sformatf("u_part%0d.step_cmd", p), $sformatf("%b", step_cmd[p]));
        if ($isunknown(upd_valid[p]))
          unknown($sformatf("u_part%0d.upd_valid", p), $sformatf("%b", upd_valid[p]));
        if ($isunknown(rdq_valid[p]))
          unknown($sformatf("u_part%0d.rdq_valid", p), $sformatf("%b", rdq_valid[p]));
        if ($isunknown(rsp_valid[p]))
          unknown($sformatf("u_part%0d.rsp_valid", p), $sformatf("%b", rsp_valid[p]));
      end
      if (rd_valid === 1'b1 && rd_ready === 1'b1) begin
        if (responses < 8 && rd_data !== {32'd0, expected_sum[responses]}) begin
          errors = errors + 1;
          $display("sum of bank %0d index 0 read %h, expected %0d", responses, rd_data, expected_sum[responses]);
        end
        responses = responses + 1;
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_checks) begin
      if ($isunknown(apb_ready))
        unknown("apb_ready", $sformatf("%b", apb_ready));
      if ($isunknown(apb_slverr))
        unknown("apb_slverr", $sformatf("%b", apb_slverr));
      if (apb_ready === 1'b1 && $isunknown(apb_rdata))
        unknown("apb_rdata", $sformatf("%b", apb_rdata));
    end
  end

  // APB master

  logic [31:0] read_data;
  logic refused;

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge pclk);
    #1.0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge pclk);
    #1.0;
    apb_enable = 1'b1;
    waited = 0;
    while (apb_ready !== 1'b1 && waited < 200) begin
      @(posedge pclk);
      #1.0;
      waited++;
    end
    if (apb_ready !== 1'b1) begin
      errors = errors + 1;
      $display("APB access to %03x never completed", address);
    end
    read_data = apb_rdata;
    refused = apb_slverr;
    @(posedge pclk);
    #1.0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    apb(1'b1, address, data);
    if (refused !== 1'b0) begin
      errors = errors + 1;
      $display("write %03x = %08x refused", address, data);
    end
  endtask

  task automatic read_register(input logic [11:0] address);
    apb(1'b0, address, '0);
  endtask

  // face port

  task automatic send_beat(input logic [2:0] face, input logic sof, input logic [63:0] data);
    int waited;
    fs_valid = 1'b1;
    fs_face = face;
    fs_sof = sof;
    fs_data = data;
    waited = 0;
    @(posedge clk);
    while (fs_ready !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    #1.0;
    fs_valid = 1'b0;
    if (waited >= 2000) begin
      errors = errors + 1;
      $display("face beat never taken");
    end
  endtask

  task automatic read_sum(input logic [12:0] address);
    int waited;
    rd_req_valid = 1'b1;
    rd_req_addr = address;
    rd_req_clear = 1'b0;
    waited = 0;
    @(posedge clk);
    while (rd_req_ready !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    #1.0;
    rd_req_valid = 1'b0;
  endtask

  initial begin
    int waited;

    // Before any clock edge every flop is unknown, and so are the outputs that come from flops.
    // Known outputs here would mean a two-state simulation.
    #4.0;
    if (!$isunknown({fs_ready, rd_req_ready, rd_valid, apb_ready, irq, mbist_done})) begin
      errors = errors + 1;
      $display("outputs known before reset: not a four-state simulation");
    end

    // Resets are asserted with the static test inputs known. The face, readout and APB inputs
    // stay unknown until the resets are released.
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    mbist_start = 1'b0;
    #(CORE_RESET_NS);
    fs_valid = 1'b0;
    fs_data = '0;
    fs_face = '0;
    fs_sof = 1'b0;
    rd_req_valid = 1'b0;
    rd_req_addr = '0;
    rd_req_clear = 1'b0;
    rd_ready = 1'b1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    rst_n = 1'b1;
    presetn = 1'b1;
    core_checks = 1'b1;
    apb_checks = 1'b1;

    // idle
    repeat (IDLE_CYCLES)
      @(posedge clk);

    // Traffic: clear, configure, one step of 2 x 2 faces and readouts. Beat b of face f is
    // sample (b / 2, b % 2) and holds E_u = b, E_v = -f, H_u = 100 + b and H_v = 4f + b.
    #1.0;
    write_register(12'h01C, 32'h7);
    write_register(12'h004, 32'h4);
    waited = 0;
    do begin
      read_register(12'h008);
      waited++;
    end while (read_data[1] !== 1'b0 && waited < 100);
    write_register(12'h024, 32'd16);
    write_register(12'h100, 32'h10000);
    write_register(12'h104, 32'h0);
    write_register(12'h200, 32'h10000);
    write_register(12'h204, 32'h0);
    write_register(12'h208, 32'h10000);
    write_register(12'h20C, 32'h0);
    write_register(12'h004, 32'h8);
    write_register(12'h004, 32'h1);
    @(posedge clk);
    #1.0;
    for (int f = 0; f < 6; f++)
      for (int b = 0; b < 4; b++)
        send_beat(3'(f), b == 0, {16'(4 * f + b), 16'(100 + b), 16'(-f), 16'(b)});
    fs_face = 3'd0;
    fs_sof = 1'b0;
    fs_data = '0;
    write_register(12'h004, 32'h2);
    waited = 0;
    do begin
      read_register(12'h008);
      waited++;
    end while (read_data[0] !== 1'b0 && waited < 100);
    read_register(12'h00C);
    if (read_data !== 32'd1) begin
      errors = errors + 1;
      $display("STEP %0d after one step", read_data);
    end
    @(posedge clk);
    #1.0;
    for (int b = 0; b < 8; b++)
      read_sum({3'(b), 10'd0});
    for (int a = 0; a < 8; a++)
      read_sum(13'(a * 1031 + 1));
    repeat (40)
      @(posedge clk);
    if (responses != 16) begin
      errors = errors + 1;
      $display("%0d of 16 readouts answered", responses);
    end
    read_register(12'h018);

    $display("%0d cycles checked after reset, %0d readouts answered", checked, responses);
    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL: %0d unknown or failed checks", errors);
    $finish;
  end

  // watchdog
  initial begin
    #2.0e6;
    $display("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
