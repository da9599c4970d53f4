// Register file behind the APB bridge. Each bus access is decoded and either performed or
// refused in one cycle, except that a CTRL write waits while the range check reruns after a
// configuration write, and an ARM waits one cycle for its registered step compares. Phasor
// table writes are not stored here but sent to the partitions on the configuration bus, and
// the run commands leave as one-cycle pulses.
module ntff_regs
  import ntff_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // register bus from the bridge
  input  logic                  bus_valid,
  output logic                  bus_ready,
  input  logic                  bus_write,
  input  logic [9:0]            bus_addr,
  input  logic [31:0]           bus_wdata,
  output logic [31:0]           bus_rdata,
  output logic                  bus_slverr,

  // configuration
  output logic [FACES*9-1:0]    geom_cols,
  output logic [FACES*9-1:0]    geom_rows,
  output logic [FACES*10-1:0]   base,
  output logic [FACES*24-1:0]   map,
  output logic [4:0]            nfreq_act,
  output logic [4:0]            scale,

  // run control
  output logic                  start,
  output logic                  stop,
  output logic                  clear,
  output logic                  armed,
  output logic                  seed_match,
  input  logic                  running,
  input  logic                  stopping,
  input  logic                  sweep,
  input  logic [31:0]           step_count,
  input  logic                  step_done,
  input  logic [16:0]           next_reseed,
  input  logic                  reseed_marker,
  input  logic                  seeds_taken,
  input  logic                  reseed_unarmed,
  input  logic                  framing_error,
  input  logic [BANKS-1:0]      ovf,

  // phasor table writes to the partitions
  output logic                  cfg_valid,
  output logic [6:0]            cfg_addr,
  output logic [PHASOR_W-1:0]   cfg_data,

  output logic                  irq
);

  localparam logic [31:0] ID_VALUE = 32'h4E54_4601;
  localparam logic [23:0] MAP_IDENTITY = 24'hFA_C688;

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_STEP = 10'h003;
  localparam logic [9:0] WORD_ERROR = 10'h004;
  localparam logic [9:0] WORD_OVERFLOW = 10'h005;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h006;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h007;
  localparam logic [9:0] WORD_NFREQ_ACT = 10'h008;
  localparam logic [9:0] WORD_SCALE = 10'h009;
  localparam logic [9:0] WORD_CONFIG = 10'h00A;

  logic [4:0]  error;
  logic [7:0]  overflow;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;

  // address decode

  logic       access;
  logic       write;
  logic       is_id;
  logic       is_ctrl;
  logic       is_status;
  logic       is_step;
  logic       is_error;
  logic       is_overflow;
  logic       is_irq_status;
  logic       is_irq_enable;
  logic       is_nfreq_act;
  logic       is_scale;
  logic       is_config;
  logic       is_geom;
  logic       is_base;
  logic       is_map;
  logic       is_step_table;
  logic       is_seed_table;
  logic       is_face_word;
  logic [2:0] face_sel;
  logic [3:0] freq_sel;
  logic       freq_held;
  logic       mapped;
  logic       read_only;

  assign access = bus_valid && bus_ready;
  assign write = access && bus_write;

  assign is_id = bus_addr == WORD_ID;
  assign is_ctrl = bus_addr == WORD_CTRL;
  assign is_status = bus_addr == WORD_STATUS;
  assign is_step = bus_addr == WORD_STEP;
  assign is_error = bus_addr == WORD_ERROR;
  assign is_overflow = bus_addr == WORD_OVERFLOW;
  assign is_irq_status = bus_addr == WORD_IRQ_STATUS;
  assign is_irq_enable = bus_addr == WORD_IRQ_ENABLE;
  assign is_nfreq_act = bus_addr == WORD_NFREQ_ACT;
  assign is_scale = bus_addr == WORD_SCALE;
  assign is_config = bus_addr == WORD_CONFIG;

  // per-face registers at 0x040, 0x060 and 0x080, eight words apart with six used
  assign face_sel = bus_addr[2:0];
  assign is_face_word = face_sel < 3'(FACES);
  assign is_geom = bus_addr[9:3] == 7'd2 && is_face_word;
  assign is_base = bus_addr[9:3] == 7'd3 && is_face_word;
  assign is_map = bus_addr[9:3] == 7'd4 && is_face_word;

  // step phasors at 0x100 + 8k, seeds at 0x200 + 16k
  assign is_step_table = bus_addr[9:5] == 5'b00010;
  assign is_seed_table = bus_addr[9:6] == 4'b0010;
  assign freq_sel = is_seed_table ? bus_addr[5:2] : bus_addr[4:1];
  assign freq_held = 5'(freq_sel) < 5'(NFREQ);

  assign read_only = is_id || is_status || is_step || is_config;
  assign mapped = read_only || is_ctrl || is_error || is_overflow || is_irq_status
                  || is_irq_enable || is_nfreq_act || is_scale || is_geom || is_base || is_map
                  || is_step_table || is_seed_table;

  // write checks

  logic       config_locked;
  logic [3:0] command;
  logic       one_command;
  logic       geom_fields_ok;
  logic       nfreq_ok;
  logic       map_ok;
  logic [7:0] banks_used;
  logic       range_busy;
  logic       range_bad;
  logic       start_refused_range;
  logic       start_refused_unarmed;
  logic       start_ok;
  logic       stop_ok;
  logic       clear_ok;
  logic       arm_command;
  logic       arm_zero;
  logic       arm_late;
  logic       arm_ok;
  logic       armed_later;
  logic       bus_waited;
  logic       ctrl_ok;
  logic       write_ok;

  assign config_locked = running || sweep;

  assign command = bus_wdata[3:0];
  assign one_command = (command & (command - 4'd1)) == 4'd0;

  assign geom_fields_ok = bus_wdata[8:0] >= 9'd2 && bus_wdata[8:0] <= 9'd256
                          && bus_wdata[24:16] >= 9'd2 && bus_wdata[24:16] <= 9'd256;
  assign nfreq_ok = bus_wdata[4:0] >= 5'd1 && 6'(bus_wdata[4:0]) <= 6'(NFREQ);

  // a mapping is a permutation when every bank is named by some slot
  always_comb begin
    banks_used = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < BANKS; s++) begin
        if (bus_wdata[3*s +: 3] == 3'(b)) begin
          banks_used[b] = 1'b1;
        end
      end
    end
  end

  assign map_ok = &banks_used;

  assign start_refused_range = !config_locked && range_bad;
  assign start_refused_unarmed = !config_locked && (!armed || armed_later);
  assign start_ok = !config_locked && !range_bad && armed && !armed_later;
  assign stop_ok = running;
  assign clear_ok = !config_locked;
  assign arm_command = command == 4'b1000;
  assign arm_ok = running ? !armed && !arm_late : arm_zero;

  always_comb begin
    case (command)
      4'b0001: ctrl_ok = start_ok;
      4'b0010: ctrl_ok = stop_ok;
      4'b0100: ctrl_ok = clear_ok;
      4'b1000: ctrl_ok = arm_ok;
      default: ctrl_ok = one_command;
    endcase
  end

  always_comb begin
    write_ok = 1'b1;
    if (!mapped || read_only) begin
      write_ok = 1'b0;
    end else if (is_ctrl) begin
      write_ok = ctrl_ok;
    end else if (is_nfreq_act) begin
      write_ok = !config_locked && nfreq_ok;
    end else if (is_scale || is_base) begin
      write_ok = !config_locked;
    end else if (is_geom) begin
      write_ok = !config_locked && geom_fields_ok;
    end else if (is_map) begin
      write_ok = !config_locked && map_ok;
    end else if (is_step_table) begin
      write_ok = !config_locked && freq_held;
    end else if (is_seed_table) begin
      write_ok = !armed && freq_held;
    end
  end

  // CTRL waits for the range check, so START always sees the current configuration. An ARM
  // also waits one cycle, so that its step compares come from registers.
  assign bus_ready = !(bus_write && is_ctrl && (range_busy || (arm_command && !bus_waited)));
  assign bus_slverr = bus_write && !write_ok;

  // write strobes

  logic             accept;
  logic             start_accept;
  logic             arm_accept;
  logic             nfreq_write;
  logic             scale_write;
  logic [FACES-1:0] geom_write;
  logic [FACES-1:0] base_write;
  logic [FACES-1:0] map_write;

  assign accept = write && write_ok;
  assign start_accept = accept && is_ctrl && command == 4'b0001;
  assign arm_accept = accept && is_ctrl && arm_command;
  assign nfreq_write = accept && is_nfreq_act;
  assign scale_write = accept && is_scale;

  for (genvar f = 0; f < FACES; f++) begin : g_strobe
    assign geom_write[f] = accept && is_geom && face_sel == 3'(f);
    assign base_write[f] = accept && is_base && face_sel == 3'(f);
    assign map_write[f] = accept && is_map && face_sel == 3'(f);
  end

  // Configuration registers, each behind its own clock gate. The gates are also open during
  // reset, because a 2-state simulator starts with the synchronized reset already low, so a flop
  // on a closed gate would never take its reset value there.

  for (genvar f = 0; f < FACES; f++) begin : g_face
    logic geom_clk;
    logic base_clk;
    logic map_clk;

    ntff_clock_gate u_geom_gate (
      .clk       (clk),
      .enable    (geom_write[f] || !rst_n),
      .test_en   (test_mode),
      .gated_clk (geom_clk)
    );

    ntff_clock_gate u_base_gate (
      .clk       (clk),
      .enable    (base_write[f] || !rst_n),
      .test_en   (test_mode),
      .gated_clk (base_clk)
    );

    ntff_clock_gate u_map_gate (
      .clk       (clk),
      .enable    (map_write[f] || !rst_n),
      .test_en   (test_mode),
      .gated_clk (map_clk)
    );

    logic [8:0]  cols_q;
    logic [8:0]  rows_q;
    logic [9:0]  base_q;
    logic [23:0] map_q;

    always_ff @(posedge geom_clk or negedge rst_n) begin
      if (!rst_n) begin
        cols_q <= 9'd2;
        rows_q <= 9'd2;
      end else begin
        cols_q <= bus_wdata[8:0];
        rows_q <= bus_wdata[24:16];
      end
    end

    always_ff @(posedge base_clk or negedge rst_n) begin
      if (!rst_n) begin
        base_q <= '0;
      end else begin
        base_q <= bus_wdata[9:0];
      end
    end

    always_ff @(posedge map_clk or negedge rst_n) begin
      if (!rst_n) begin
        map_q <= MAP_IDENTITY;
      end else begin
        map_q <= bus_wdata[23:0];
      end
    end

    assign geom_cols[9*f +: 9] = cols_q;
    assign geom_rows[9*f +: 9] = rows_q;
    assign base[10*f +: 10] = base_q;
    assign map[24*f +: 24] = map_q;
  end

  logic nfreq_clk;
  logic scale_clk;

  ntff_clock_gate u_nfreq_gate (
    .clk       (clk),
    .enable    (nfreq_write || !rst_n),
    .test_en   (test_mode),
    .gated_clk (nfreq_clk)
  );

  ntff_clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (scale_write || !rst_n),
    .test_en   (test_mode),
    .gated_clk (scale_clk)
  );

  always_ff @(posedge nfreq_clk or negedge rst_n) begin
    if (!rst_n) begin
      nfreq_act <= 5'd1;
    end else begin
      nfreq_act <= bus_wdata[4:0];
    end
  end

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= '0;
    end else begin
      scale <= bus_wdata[4:0];
    end
  end

  // start range check

  ntff_range_check u_range_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .restart   (nfreq_write || |geom_write || |base_write),
    .geom_cols (geom_cols),
    .geom_rows (geom_rows),
    .base      (base),
    .nfreq_act (nfreq_act),
    .busy      (range_busy),
    .range_bad (range_bad)
  );

  // commands

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      stop <= 1'b0;
      clear <= 1'b0;
    end else begin
      start <= start_accept;
      stop <= accept && is_ctrl && command == 4'b0010;
      clear <= accept && is_ctrl && command == 4'b0100;
    end
  end

  // ARM step checks
  // The seed step n of an ARM is compared with the next reseed N of step control in its wait
  // cycle, and the late check then adds a reseed marker sent in either that cycle or the
  // taking cycle. Markers are ROTATE_CYCLES apart, so at most one of the two has one.
  logic [15:0] arm_step;
  logic        arm_before_q;
  logic        arm_at_q;
  logic        marker_q;
  logic        marker_near;
  logic [15:0] armed_step;

  assign arm_step = bus_wdata[31:16];
  assign marker_near = marker_q || reseed_marker;
  assign arm_late = arm_before_q || (arm_at_q && marker_near);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_waited <= 1'b0;
      arm_zero <= 1'b0;
      arm_before_q <= 1'b0;
      arm_at_q <= 1'b0;
      marker_q <= 1'b0;
    end else begin
      bus_waited <= bus_valid && !bus_ready;
      arm_zero <= arm_step == 16'd0;
      arm_before_q <= {1'b0, arm_step} < next_reseed;
      arm_at_q <= {1'b0, arm_step} == next_reseed;
      marker_q <= reseed_marker;
    end
  end

  // seed_match tells step control that the armed seeds are for the next reseed. It is
  // compared again every cycle, and a value one cycle old after a reseed marker does no harm
  // because the next marker is ROTATE_CYCLES away. Only the cycle after an ARM needs the
  // compare from its wait cycle, since a marker can follow at once. A taken ARM never meets
  // a seed load: while running it needs ARMED low, and a stopped run has no load in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      armed_step <= 16'd0;
      armed_later <= 1'b0;
      seed_match <= 1'b0;
    end else begin
      if (arm_accept) begin
        armed <= 1'b1;
        armed_step <= arm_step;
        armed_later <= !arm_zero;
        seed_match <= arm_at_q;
      end else begin
        if (seeds_taken) begin
          armed <= 1'b0;
        end
        seed_match <= {1'b0, armed_step} == next_reseed;
      end
    end
  end

  // phasor table writes

  logic [2:0] table_sel;

  assign table_sel = is_seed_table ? 3'(TABLE_SEED_E_RE) + 3'(bus_addr[1:0]) : {2'b00, bus_addr[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_valid <= accept && (is_step_table || is_seed_table);
      if (accept && (is_step_table || is_seed_table)) begin
        cfg_addr <= {table_sel, freq_sel};
        cfg_data <= bus_wdata[PHASOR_W-1:0];
      end
    end
  end

  // sticky flags and interrupt

  logic [4:0] error_set;
  logic [4:0] error_clear;
  logic [7:0] overflow_clear;
  logic [2:0] irq_set;
  logic [2:0] irq_clear;

  assign error_set = {write && is_ctrl && arm_command && running && !armed && arm_late,
                      framing_error,
                      reseed_unarmed,
                      write && is_ctrl && command == 4'b0001 && start_refused_unarmed,
                      write && is_ctrl && command == 4'b0001 && start_refused_range};
  assign error_clear = (write && is_error) ? bus_wdata[4:0] : '0;
  assign overflow_clear = (write && is_overflow) ? bus_wdata[7:0] : '0;
  assign irq_clear = (write && is_irq_status) ? bus_wdata[2:0] : '0;

  assign irq_set = {|(error_set & ~error), |(ovf & ~overflow), step_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      overflow <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      error <= (error & ~error_clear) | error_set;
      overflow <= (overflow & ~overflow_clear) | ovf;
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write && is_irq_enable) begin
        irq_enable <= bus_wdata[2:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // read data

  always_comb begin
    bus_rdata = '0;
    if (is_id) begin
      bus_rdata = ID_VALUE;
    end else if (is_status) begin
      bus_rdata[3:0] = {stopping, armed, sweep, running};
    end else if (is_step) begin
      bus_rdata = step_count;
    end else if (is_error) begin
      bus_rdata[4:0] = error;
    end else if (is_overflow) begin
      bus_rdata[7:0] = overflow;
    end else if (is_irq_status) begin
      bus_rdata[2:0] = irq_status;
    end else if (is_irq_enable) begin
      bus_rdata[2:0] = irq_enable;
    end else if (is_nfreq_act) begin
      bus_rdata[4:0] = nfreq_act;
    end else if (is_scale) begin
      bus_rdata[4:0] = scale;
    end else if (is_config) begin
      bus_rdata[4:0] = 5'(NFREQ);
    end
    for (int f = 0; f < FACES; f++) begin
      if (face_sel == 3'(f)) begin
        if (is_geom) begin
          bus_rdata[8:0] = geom_cols[9*f +: 9];
          bus_rdata[24:16] = geom_rows[9*f +: 9];
        end
        if (is_base) begin
          bus_rdata[9:0] = base[10*f +: 10];
        end
        if (is_map) begin
          bus_rdata[23:0] = map[24*f +: 24];
        end
      end
    end
  end

endmodule
