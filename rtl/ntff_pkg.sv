// Shared sizes and encodings of the NTFF accumulator
package ntff_pkg;

  // frequencies held by each phasor unit (4 to 16), sized at first synthesis
  parameter int NFREQ = 5;

  // port widths that stay fixed whatever NFREQ is
  parameter int FREQ_W = 4;
  parameter int INDEX_W = 10;
  parameter int SAMPLE_W = 16;
  parameter int PHASOR_W = 18;
  parameter int SUM_W = 32;
  parameter int BANKS = 8;
  parameter int FACES = 6;

  // scan chains
  parameter int PART_CHAINS = 6;
  parameter int TOP_CLK_CHAINS = 5;
  parameter int TOP_PCLK_CHAINS = 1;
  parameter int SCAN_CHAINS = 4 * PART_CHAINS + TOP_CLK_CHAINS + TOP_PCLK_CHAINS;

  // step command at the partition input, valid with the step marker
  typedef enum logic [1:0] {
    STEP_NONE = 2'b00,
    STEP_ROTATE = 2'b01,
    STEP_LOAD = 2'b10
  } step_cmd_e;

  // phasor tables written over the configuration bus, cfg_addr = {table, frequency}
  typedef enum logic [2:0] {
    TABLE_STEP_RE = 3'd0,
    TABLE_STEP_IM = 3'd1,
    TABLE_SEED_E_RE = 3'd2,
    TABLE_SEED_E_IM = 3'd3,
    TABLE_SEED_H_RE = 3'd4,
    TABLE_SEED_H_IM = 3'd5
  } table_e;

  // Cycles that the phasor unit needs after a step marker before the next one may
  // arrive: 2*NFREQ rotations at four cycles each, plus the pipeline of the rotator.
  parameter int ROTATE_CYCLES = 8 * NFREQ + 8;

  // update pipeline, counted from the crossbar output register
  parameter int UPDATE_LATENCY = 12;

endpackage
