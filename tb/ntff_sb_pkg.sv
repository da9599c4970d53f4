// Reference model of the accumulator, as seen at the ports and registers
package ntff_sb_pkg;

  localparam int FACE_COUNT = 6;
  localparam int BANK_COUNT = 8;
  localparam int DEPTH = 1024;
  localparam int MAX_FREQ = 16;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_STEP = 12'h00C;
  localparam logic [11:0] REG_ERROR = 12'h010;
  localparam logic [11:0] REG_OVERFLOW = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] REG_NFREQ_ACT = 12'h020;
  localparam logic [11:0] REG_SCALE = 12'h024;
  localparam logic [11:0] REG_CONFIG = 12'h028;
  localparam logic [11:0] REG_GEOM = 12'h040;
  localparam logic [11:0] REG_BASE = 12'h060;
  localparam logic [11:0] REG_MAP = 12'h080;
  localparam logic [11:0] REG_STEP_RE = 12'h100;
  localparam logic [11:0] REG_SEED = 12'h200;

  localparam logic [31:0] ID_VALUE = 32'h4E54_4601;
  localparam logic [31:0] MAP_IDENTITY = 32'h00FA_C688;

  localparam logic [3:0] CMD_START = 4'b0001;
  localparam logic [3:0] CMD_STOP = 4'b0010;
  localparam logic [3:0] CMD_CLEAR = 4'b0100;
  localparam logic [3:0] CMD_ARM = 4'b1000;

  localparam int ERROR_START_RANGE = 0;
  localparam int ERROR_START_UNARMED = 1;
  localparam int ERROR_RESEED_UNARMED = 2;
  localparam int ERROR_FRAMING = 3;
  localparam int ERROR_ARM_LATE = 4;

  localparam int IRQ_STEP_DONE = 0;
  localparam int IRQ_OVERFLOW = 1;
  localparam int IRQ_ERROR = 2;

  // seed table columns
  localparam int E_RE = 0;
  localparam int E_IM = 1;
  localparam int H_RE = 2;
  localparam int H_IM = 3;

  typedef logic [63:0] beat_q_t[$];

  // arithmetic

  function automatic longint clamp_bits(longint value, int bits, output bit clamped);
    longint high;
    longint low;
    high = (longint'(1) << (bits - 1)) - 1;
    low = -(longint'(1) << (bits - 1));
    clamped = 1'b0;
    if (value > high) begin
      clamped = 1'b1;
      return high;
    end
    if (value < low) begin
      clamped = 1'b1;
      return low;
    end
    return value;
  endfunction

  function automatic int sign_extend(logic [31:0] value, int bits);
    longint field;
    field = longint'(value) & ((longint'(1) << bits) - 1);
    if (field >= (longint'(1) << (bits - 1)))
      field = field - (longint'(1) << bits);
    return int'(field);
  endfunction

  function automatic int average2(int a, int b);
    longint total;
    total = longint'(a) + b + 1;
    return int'(total >>> 1);
  endfunction

  function automatic void rotate(input int a, input int b, input int c, input int d,
                                 output int re, output int im);
    longint product;
    bit clamped;
    product = longint'(a) * c - longint'(b) * d + 32768;
    re = int'(clamp_bits(product >>> 16, 18, clamped));
    product = longint'(a) * d + longint'(b) * c + 32768;
    im = int'(clamp_bits(product >>> 16, 18, clamped));
  endfunction

  function automatic longint scale_product(longint product, int scale, output bit clamped);
    longint rounded;
    rounded = product;
    if (scale > 0)
      rounded = (product + (longint'(1) << (scale - 1))) >>> scale;
    return clamp_bits(rounded, 32, clamped);
  endfunction

  function automatic int sample_of(logic [63:0] beat, int component);
    return int'($signed(beat[16*component +: 16]));
  endfunction

  function automatic bit is_permutation(logic [23:0] map);
    logic [7:0] seen;
    seen = '0;
    for (int s = 0; s < 8; s++)
      seen[map[3*s +: 3]] = 1'b1;
    return seen == 8'hFF;
  endfunction

  function automatic int pair_count(int cols, int rows);
    return ((cols - 1) * (rows - 1) + 1) / 2;
  endfunction

  class ntff_model;

    int nfreq;

    // registers
    int nfreq_act;
    int scale;
    int cols[FACE_COUNT];
    int rows[FACE_COUNT];
    int base[FACE_COUNT];
    logic [23:0] map[FACE_COUNT];
    int step_phasor[MAX_FREQ][2];
    int seed[MAX_FREQ][4];
    bit armed;
    int seed_step;
    bit running;
    bit sweep;
    bit stopping;
    int steps;
    logic [4:0] error;
    logic [7:0] overflow;
    logic [2:0] irq_status;
    logic [2:0] irq_enable;

    // phasors in use and run state
    int phasor[MAX_FREQ][4];
    bit beat_taken;

    // sums
    int sum_re[BANK_COUNT][DEPTH];
    int sum_im[BANK_COUNT][DEPTH];
    bit known[BANK_COUNT][DEPTH];
    bit used[BANK_COUNT][DEPTH];

    function new(int held);
      nfreq = held;
      reset_core();
      forget_sums();
    endfunction

    function void reset_core();
      nfreq_act = 1;
      scale = 0;
      for (int f = 0; f < FACE_COUNT; f++) begin
        cols[f] = 2;
        rows[f] = 2;
        base[f] = 0;
        map[f] = MAP_IDENTITY[23:0];
      end
      for (int k = 0; k < MAX_FREQ; k++) begin
        step_phasor[k][0] = 0;
        step_phasor[k][1] = 0;
        for (int t = 0; t < 4; t++) begin
          seed[k][t] = 0;
          phasor[k][t] = 0;
        end
      end
      armed = 0;
      seed_step = 0;
      running = 0;
      sweep = 0;
      stopping = 0;
      steps = 0;
      error = '0;
      overflow = '0;
      irq_status = '0;
      irq_enable = '0;
      beat_taken = 0;
    endfunction

    function void forget_sums();
      for (int b = 0; b < BANK_COUNT; b++)
        for (int i = 0; i < DEPTH; i++) begin
          sum_re[b][i] = 0;
          sum_im[b][i] = 0;
          known[b][i] = 0;
          used[b][i] = 0;
        end
    endfunction

    function void clear_sums();
      for (int b = 0; b < BANK_COUNT; b++)
        for (int i = 0; i < DEPTH; i++) begin
          sum_re[b][i] = 0;
          sum_im[b][i] = 0;
          known[b][i] = 1;
          used[b][i] = 0;
        end
    endfunction

    function void set_error(int bit_index);
      if (!error[bit_index])
        irq_status[IRQ_ERROR] = 1'b1;
      error[bit_index] = 1'b1;
    endfunction

    function void set_overflow(int bank);
      if (!overflow[bank])
        irq_status[IRQ_OVERFLOW] = 1'b1;
      overflow[bank] = 1'b1;
    endfunction

    function bit irq();
      return (irq_status & irq_enable) != 0;
    endfunction

    function bit idle();
      return !running && !sweep;
    endfunction

    function bit range_fault();
      for (int f = 0; f < FACE_COUNT; f++)
        if (base[f] + pair_count(cols[f], rows[f]) * nfreq_act - 1 > DEPTH - 1)
          return 1;
      return 0;
    endfunction

    // register reads

    function logic [31:0] read_reg(logic [11:0] address);
      logic [11:0] a;
      a = {address[11:2], 2'b00};
      if (a == REG_ID)
        return ID_VALUE;
      if (a == REG_STATUS)
        return {28'd0, stopping, armed, sweep, running};
      if (a == REG_STEP)
        return steps;
      if (a == REG_ERROR)
        return {27'd0, error};
      if (a == REG_OVERFLOW)
        return {24'd0, overflow};
      if (a == REG_IRQ_STATUS)
        return {29'd0, irq_status};
      if (a == REG_IRQ_ENABLE)
        return {29'd0, irq_enable};
      if (a == REG_NFREQ_ACT)
        return nfreq_act;
      if (a == REG_SCALE)
        return scale;
      if (a == REG_CONFIG)
        return nfreq;
      if (a >= REG_GEOM && a < REG_GEOM + 4 * FACE_COUNT)
        return {7'd0, 9'(rows[(a - REG_GEOM) / 4]), 7'd0, 9'(cols[(a - REG_GEOM) / 4])};
      if (a >= REG_BASE && a < REG_BASE + 4 * FACE_COUNT)
        return base[(a - REG_BASE) / 4];
      if (a >= REG_MAP && a < REG_MAP + 4 * FACE_COUNT)
        return {8'd0, map[(a - REG_MAP) / 4]};
      return '0;
    endfunction

    // Register write: returns 1 when the write is refused, else applies it.
    function bit write_reg(logic [11:0] address, logic [31:0] data);
      logic [11:0] a;
      int k;
      int face;
      a = {address[11:2], 2'b00};

      if (a == REG_CTRL)
        return command(data);

      if (a == REG_ERROR) begin
        error &= ~data[4:0];
        return 0;
      end
      if (a == REG_OVERFLOW) begin
        overflow &= ~data[7:0];
        return 0;
      end
      if (a == REG_IRQ_STATUS) begin
        irq_status &= ~data[2:0];
        return 0;
      end
      if (a == REG_IRQ_ENABLE) begin
        irq_enable = data[2:0];
        return 0;
      end

      if (a == REG_NFREQ_ACT) begin
        if (!idle() || data[4:0] < 1 || int'(data[4:0]) > nfreq)
          return 1;
        nfreq_act = data[4:0];
        return 0;
      end
      if (a == REG_SCALE) begin
        if (!idle())
          return 1;
        scale = data[4:0];
        return 0;
      end
      if (a >= REG_GEOM && a < REG_GEOM + 4 * FACE_COUNT) begin
        face = (a - REG_GEOM) / 4;
        if (!idle() || data[8:0] < 2 || data[8:0] > 256 || data[24:16] < 2 || data[24:16] > 256)
          return 1;
        cols[face] = data[8:0];
        rows[face] = data[24:16];
        return 0;
      end
      if (a >= REG_BASE && a < REG_BASE + 4 * FACE_COUNT) begin
        if (!idle())
          return 1;
        base[(a - REG_BASE) / 4] = data[9:0];
        return 0;
      end
      if (a >= REG_MAP && a < REG_MAP + 4 * FACE_COUNT) begin
        if (!idle() || !is_permutation(data[23:0]))
          return 1;
        map[(a - REG_MAP) / 4] = data[23:0];
        return 0;
      end
      if (a >= REG_STEP_RE && a < REG_SEED) begin
        k = (a - REG_STEP_RE) / 8;
        if (!idle() || k >= nfreq)
          return 1;
        step_phasor[k][a[2]] = sign_extend(data, 18);
        return 0;
      end
      if (a >= REG_SEED && a < 12'h400) begin
        k = (a - REG_SEED) / 16;
        if (armed || k >= nfreq)
          return 1;
        seed[k][a[3:2]] = sign_extend(data, 18);
        return 0;
      end

      // read-only registers are not written by the bench; the rest is unmapped
      return 1;
    endfunction

    // CTRL write: the command in bits [3:0], SEED_STEP of an ARM in [31:16]
    function bit command(logic [31:0] value);
      logic [3:0] bits;
      int seed_for;
      bits = value[3:0];
      seed_for = int'(value[31:16]);
      if ($countones(bits) > 1)
        return 1;
      if (bits == CMD_START) begin
        if (!idle())
          return 1;
        if (range_fault()) begin
          set_error(ERROR_START_RANGE);
          return 1;
        end
        if (!armed || seed_step != 0) begin
          set_error(ERROR_START_UNARMED);
          return 1;
        end
        for (int f = 0; f < MAX_FREQ; f++)
          for (int t = 0; t < 4; t++)
            phasor[f][t] = seed[f][t];
        armed = 0;
        steps = 0;
        running = 1;
        beat_taken = 0;
        return 0;
      end
      if (bits == CMD_STOP) begin
        if (!running)
          return 1;
        if (beat_taken)
          stopping = 1;
        else
          running = 0;
        return 0;
      end
      if (bits == CMD_CLEAR) begin
        if (!idle())
          return 1;
        sweep = 1;
        clear_sums();
        return 0;
      end
      if (bits == CMD_ARM) begin
        if (!running) begin
          if (seed_for != 0)
            return 1;
        end
        else if (armed)
          return 1;
        else if (longint'(seed_for) * DEPTH <= longint'(steps)) begin
          // the marker that ends step seed_for x 1024 - 1 has gone
          set_error(ERROR_ARM_LATE);
          return 1;
        end
        armed = 1;
        seed_step = seed_for;
      end
      return 0;
    endfunction

    // run

    function void rotate_all();
      int re;
      int im;
      for (int f = 0; f < MAX_FREQ; f++) begin
        rotate(phasor[f][E_RE], phasor[f][E_IM], step_phasor[f][0], step_phasor[f][1], re, im);
        phasor[f][E_RE] = re;
        phasor[f][E_IM] = im;
        rotate(phasor[f][H_RE], phasor[f][H_IM], step_phasor[f][0], step_phasor[f][1], re, im);
        phasor[f][H_RE] = re;
        phasor[f][H_IM] = im;
      end
    endfunction

    function void end_step();
      if ((steps + 1) % DEPTH == 0) begin
        if (armed && longint'(seed_step) * DEPTH == longint'(steps) + 1) begin
          for (int f = 0; f < MAX_FREQ; f++)
            for (int t = 0; t < 4; t++)
              phasor[f][t] = seed[f][t];
          armed = 0;
        end
        else begin
          rotate_all();
          set_error(ERROR_RESEED_UNARMED);
        end
      end
      else
        rotate_all();
      steps++;
      irq_status[IRQ_STEP_DONE] = 1'b1;
      beat_taken = 0;
      if (stopping) begin
        running = 0;
        stopping = 0;
      end
    endfunction

    function void update(int bank, int index, int sample, int phasor_re, int phasor_im);
      bit clamp_a;
      bit clamp_b;
      bit clamp_c;
      bit clamp_d;
      longint part_re;
      longint part_im;
      part_re = scale_product(longint'(sample) * phasor_re, scale, clamp_a);
      part_im = scale_product(longint'(sample) * phasor_im, scale, clamp_b);
      sum_re[bank][index] = int'(clamp_bits(longint'(sum_re[bank][index]) + part_re, 32, clamp_c));
      sum_im[bank][index] = int'(clamp_bits(longint'(sum_im[bank][index]) + part_im, 32, clamp_d));
      used[bank][index] = 1;
      if (clamp_a || clamp_b || clamp_c || clamp_d)
        set_overflow(bank);
    endfunction

    // Expands one complete face in issue order: pair, then frequency, then slot.
    function void apply_face(int face, beat_q_t beats);
      int c_count;
      int r_count;
      int points;
      int value[$];
      int index;
      int bank;
      int ph;
      c_count = cols[face];
      r_count = rows[face];
      points = (c_count - 1) * (r_count - 1);
      value = {};
      // E_u and H_v pair with the sample below, E_v and H_u with the one to the right
      for (int r = 0; r < r_count - 1; r++)
        for (int c = 0; c < c_count - 1; c++) begin
          for (int comp = 0; comp < 4; comp++) begin
            int other;
            other = (comp == 0 || comp == 3) ? (r + 1) * c_count + c : r * c_count + c + 1;
            value.push_back(average2(sample_of(beats[r * c_count + c], comp), sample_of(beats[other], comp)));
          end
        end
      for (int k = 0; k < (points + 1) / 2; k++)
        for (int f = 0; f < nfreq_act; f++)
          for (int q = 0; q < 2; q++) begin
            if (2 * k + q >= points)
              continue;
            index = (base[face] + k * nfreq_act + f) % DEPTH;
            for (int comp = 0; comp < 4; comp++) begin
              bank = map[face][3 * (4 * q + comp) +: 3];
              ph = (comp < 2) ? E_RE : H_RE;
              update(bank, index, value[4 * (2 * k + q) + comp], phasor[f][ph], phasor[f][ph + 1]);
            end
          end
    endfunction

    // Readout: the expected response; a read-and-clear zeroes the sum.
    function logic [63:0] read_sum(logic [12:0] address, bit clear, output bit is_known);
      int bank;
      int index;
      logic [63:0] value;
      bank = address[12:10];
      index = address[9:0];
      is_known = known[bank][index];
      value = {sum_im[bank][index], sum_re[bank][index]};
      if (clear) begin
        sum_re[bank][index] = 0;
        sum_im[bank][index] = 0;
        known[bank][index] = 1;
      end
      return value;
    endfunction

  endclass

endpackage
