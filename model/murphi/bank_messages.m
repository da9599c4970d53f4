-- Messages that reach a bank, one rule firing per clock edge of the whole block.
-- The top sends updates and step markers on the long update path, readouts,
-- read-and-clear and the sweep's silent clears on the short readout path, and seed
-- writes on the configuration path, while the host drives every input freely. Each
-- bank applies a message at once when it arrives, and the lane's own pipeline is
-- left to the lane model. Resets, the APB bridge and overflow are not modelled, and
-- we cut a bank to one sum counted modulo 3, a step to one issue cycle, the reseed
-- period to two steps and the response FIFO to two entries.

const
  BANKS: 2;
  UPDATE_PATH: 3;
  READ_PATH: 1;
  RESPONSE_PATH: 1;
  CONFIG_PATH: 1;
  ROTATE_CYCLES: 3;
  RESEED_PERIOD: 2;
  FIFO_DEPTH: 2;
  COUNT_MODULUS: 3;
  SWEEP_WAIT_MAX: READ_PATH + RESPONSE_PATH + 1;

  -- 0 is the design. Each other value puts back one rule that the checks refuted:
  -- 1 the run stops as soon as no beat is pending and the last marker is issued,
  -- 2 ARMED clears when the load marker is issued, 3 markers go out without the
  -- rotate spacing, 4 readouts ignore the update slot that they will meet.
  FAULT: 0;

type
  bank_t: 0..BANKS - 1;
  count_t: 0..COUNT_MODULUS - 1;
  mask_t: 0..3;  -- one bit per bank
  seed_t: boolean;

  message_t: enum { EMPTY, UPDATE, ROTATE, LOAD };
  update_stage_t: record
    kind: message_t;
    banks: mask_t;
    seed: seed_t;
  end;

  read_kind_t: enum { NO_READ, READ, READ_CLEAR, SILENT };
  read_stage_t: record
    kind: read_kind_t;
    bank: bank_t;
  end;

  response_stage_t: record
    valid: boolean;
    bank: bank_t;
  end;

  config_stage_t: record
    valid: boolean;
    seed: seed_t;
  end;

  run_t: enum { STOPPED, RUNNING, STOPPING };
  command_t: enum { NO_COMMAND, START, STOP, CLEAR_SWEEP, ARM, SEED };
  request_t: 0..2 * BANKS;

var
  -- top
  run: run_t;
  load_pending: boolean;
  marker_pending: boolean;
  marker_wait: 0..ROTATE_CYCLES;
  step_phase: 0..RESEED_PERIOD - 1;
  armed: boolean;
  clearing: boolean;
  sweep_wait: 0..SWEEP_WAIT_MAX;

  -- links
  update_path: array [1..UPDATE_PATH] of update_stage_t;
  read_path: array [1..READ_PATH] of read_stage_t;
  response_path: array [1..RESPONSE_PATH] of response_stage_t;
  config_path: array [1..CONFIG_PATH] of config_stage_t;

  -- readout controller: requests in flight, then the response FIFO
  pending: array [0..FIFO_DEPTH - 1] of bank_t;
  pending_count: 0..FIFO_DEPTH;
  fifo: array [0..FIFO_DEPTH - 1] of bank_t;
  fifo_count: 0..FIFO_DEPTH;

  -- banks and the phasor units
  sums: array [bank_t] of count_t;
  rotate_busy: 0..ROTATE_CYCLES;
  seed_table: seed_t;

  -- reference: updates issued less those returned by read-and-clear, the last seed
  -- written and the seed that was armed
  expected: array [bank_t] of count_t;
  written_seed: seed_t;
  armed_seed: seed_t;

function has_bank(banks: mask_t; bank: bank_t): boolean;
var
  rest: mask_t;
begin
  rest := banks;
  for b: bank_t do
    if b < bank then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
end;

function updates_in_flight(bank: bank_t): boolean;
begin
  return exists i: 1..UPDATE_PATH do
    update_path[i].kind = UPDATE & has_bank(update_path[i].banks, bank)
  end;
end;

function any_update_in_flight(): boolean;
begin
  return exists b: bank_t do updates_in_flight(b) end;
end;

function load_in_flight(): boolean;
begin
  return exists i: 1..UPDATE_PATH do update_path[i].kind = LOAD end;
end;

function marker_in_flight(): boolean;
begin
  return exists i: 1..UPDATE_PATH do update_path[i].kind = ROTATE | update_path[i].kind = LOAD end;
end;

-- A readout reaches the bank READ_PATH edges after it is taken, and meets there the
-- update issued UPDATE_PATH - READ_PATH edges before it.
function slot_free(bank: bank_t): boolean;
var
  distance: 1..UPDATE_PATH;
begin
  if FAULT = 4 then
    return true;
  end;
  distance := UPDATE_PATH - READ_PATH;
  return !(update_path[distance].kind = UPDATE & has_bank(update_path[distance].banks, bank));
end;

function all_slots_free(): boolean;
begin
  return forall b: bank_t do slot_free(b) end;
end;

function stop_done(): boolean;
begin
  if FAULT = 1 then
    return !marker_pending & !load_pending;
  end;
  return !marker_pending & !load_pending & !marker_in_flight() & !any_update_in_flight();
end;

function fs_ready(): boolean;
begin
  return run = RUNNING & !load_pending & !marker_pending;
end;

function rd_req_ready(bank: bank_t): boolean;
begin
  return !clearing & pending_count + fifo_count < FIFO_DEPTH & slot_free(bank);
end;

function idle(): boolean;
begin
  return run = STOPPED & !clearing & pending_count = 0 & fifo_count = 0
       & !any_update_in_flight() & !marker_in_flight()
       & forall i: 1..READ_PATH do read_path[i].kind = NO_READ end;
end;

-- Inputs that the block would refuse change nothing, so the rules leave them out.
function accepted(command: command_t; beat: mask_t; request: request_t; pop: boolean): boolean;
var
  command_taken: boolean;
begin
  switch command
  case START:
    command_taken := run = STOPPED & !clearing & armed;
  case STOP:
    command_taken := run = RUNNING;
  case CLEAR_SWEEP:
    command_taken := run = STOPPED & !clearing;
  case ARM:
    command_taken := !armed;
  case SEED:
    command_taken := !armed & (FAULT = 2 | !load_in_flight());
  else
    command_taken := true;
  end;
  return command_taken
       & (beat = 0 | fs_ready())
       & (request = 0 | rd_req_ready((request - 1) % BANKS))
       & (!pop | fifo_count > 0);
end;

procedure clock(command: command_t; beat: mask_t; request: request_t; pop: boolean);
var
  arrival: update_stage_t;
  readout: read_stage_t;
  response: response_stage_t;
  issue: update_stage_t;
  taken: read_stage_t;
  reseed: boolean;
  beat_ready: boolean;
  request_ready: boolean;
begin
  -- the ports see the state before the edge
  beat_ready := fs_ready();
  request_ready := request > 0 & rd_req_ready((request - 1) % BANKS);

  -- arrivals at the banks
  arrival := update_path[UPDATE_PATH];
  readout := read_path[READ_PATH];
  undefine response;
  response.valid := false;

  if arrival.kind = UPDATE then
    assert run != STOPPED "update reaches a bank while the run is stopped";
    for b: bank_t do
      if has_bank(arrival.banks, b) then
        assert readout.kind = NO_READ | (readout.kind != SILENT & readout.bank != b)
          "readout and update meet in one slot";
        sums[b] := (sums[b] + 1) % COUNT_MODULUS;
      end;
    end;
  end;

  if arrival.kind = ROTATE | arrival.kind = LOAD then
    assert rotate_busy = 0 "marker arrives before the next phasors are ready";
    rotate_busy := ROTATE_CYCLES;
  elsif rotate_busy > 0 then
    rotate_busy := rotate_busy - 1;
  end;
  if arrival.kind = LOAD then
    assert seed_table = arrival.seed "load takes seeds other than the armed ones";
    if FAULT != 2 then
      armed := false;
    end;
  end;

  switch readout.kind
  case READ:
    response.valid := true;
    response.bank := readout.bank;
  case READ_CLEAR:
    response.valid := true;
    response.bank := readout.bank;
    expected[readout.bank] := (expected[readout.bank] + COUNT_MODULUS - sums[readout.bank]) % COUNT_MODULUS;
    sums[readout.bank] := 0;
  case SILENT:
    for b: bank_t do
      sums[b] := 0;
      expected[b] := 0;
    end;
  end;

  if config_path[CONFIG_PATH].valid then
    seed_table := config_path[CONFIG_PATH].seed;
  end;

  -- responses in request order, into the FIFO that the credits reserved
  if pop then
    for i: 0..FIFO_DEPTH - 1 do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i + 1];
      else
        undefine fifo[i];
      end;
    end;
    fifo_count := fifo_count - 1;
  end;
  if response_path[RESPONSE_PATH].valid then
    assert pending_count > 0 & pending[0] = response_path[RESPONSE_PATH].bank "response out of order";
    assert fifo_count < FIFO_DEPTH "response FIFO overflows";
    fifo[fifo_count] := pending[0];
    fifo_count := fifo_count + 1;
    for i: 0..FIFO_DEPTH - 1 do
      if i + 1 < pending_count then
        pending[i] := pending[i + 1];
      else
        undefine pending[i];
      end;
    end;
    pending_count := pending_count - 1;
  end;

  for i: 1..RESPONSE_PATH do
    if i < RESPONSE_PATH then
      response_path[RESPONSE_PATH + 1 - i] := response_path[RESPONSE_PATH - i];
    end;
  end;
  response_path[1] := response;

  for i: 1..CONFIG_PATH do
    if i < CONFIG_PATH then
      config_path[CONFIG_PATH + 1 - i] := config_path[CONFIG_PATH - i];
    end;
  end;
  undefine config_path[1];
  config_path[1].valid := false;

  -- register commands
  switch command
  case START:
    if run = STOPPED & !clearing & armed then
      run := RUNNING;
      load_pending := true;
      step_phase := 0;
    end;
  case STOP:
    if run = RUNNING then
      run := STOPPING;
    end;
  case CLEAR_SWEEP:
    if run = STOPPED & !clearing then
      clearing := true;
      sweep_wait := 0;
    end;
  case ARM:
    armed := true;
    armed_seed := written_seed;
  case SEED:
    if !armed & (FAULT = 2 | !load_in_flight()) then
      written_seed := !written_seed;
      config_path[1].valid := true;
      config_path[1].seed := written_seed;
    end;
  end;

  -- one issue slot: a marker, or an update of the step
  undefine issue;
  issue.kind := EMPTY;
  if (load_pending | marker_pending) & (marker_wait = 0 | FAULT = 3) then
    reseed := marker_pending & step_phase = RESEED_PERIOD - 1;
    if load_pending | (reseed & armed) then
      issue.kind := LOAD;
      issue.seed := armed_seed;
      if FAULT = 2 then
        armed := false;
      end;
    else
      issue.kind := ROTATE;
    end;
    if marker_pending then
      step_phase := (step_phase + 1) % RESEED_PERIOD;
    end;
    load_pending := false;
    marker_pending := false;
    marker_wait := ROTATE_CYCLES;
  else
    if marker_wait > 0 then
      marker_wait := marker_wait - 1;
    end;
    if beat != 0 & beat_ready then
      issue.kind := UPDATE;
      issue.banks := beat;
      marker_pending := true;
      for b: bank_t do
        if has_bank(beat, b) then
          expected[b] := (expected[b] + 1) % COUNT_MODULUS;
        end;
      end;
    end;
  end;

  if run = STOPPING & stop_done() then
    run := STOPPED;
  end;

  -- readout path: one request, or the sweep once every readout has come back
  undefine taken;
  taken.kind := NO_READ;
  if clearing & pending_count = 0 & all_slots_free() then
    taken.kind := SILENT;
    clearing := false;
    undefine sweep_wait;
  elsif clearing then
    assert sweep_wait < SWEEP_WAIT_MAX "clear sweep waits without bound";
    sweep_wait := sweep_wait + 1;
  end;
  if request_ready & taken.kind = NO_READ then
    taken.bank := (request - 1) % BANKS;
    if request > BANKS then
      taken.kind := READ_CLEAR;
    else
      taken.kind := READ;
    end;
    pending[pending_count] := taken.bank;
    pending_count := pending_count + 1;
  end;

  for i: 1..UPDATE_PATH do
    if i < UPDATE_PATH then
      update_path[UPDATE_PATH + 1 - i] := update_path[UPDATE_PATH - i];
    end;
  end;
  update_path[1] := issue;
  for i: 1..READ_PATH do
    if i < READ_PATH then
      read_path[READ_PATH + 1 - i] := read_path[READ_PATH - i];
    end;
  end;
  read_path[1] := taken;
end;

startstate "reset"
begin
  run := STOPPED;
  load_pending := false;
  marker_pending := false;
  marker_wait := 0;
  step_phase := 0;
  armed := false;
  clearing := false;
  undefine sweep_wait;

  for i: 1..UPDATE_PATH do
    undefine update_path[i];
    update_path[i].kind := EMPTY;
  end;
  for i: 1..READ_PATH do
    undefine read_path[i];
    read_path[i].kind := NO_READ;
  end;
  for i: 1..RESPONSE_PATH do
    undefine response_path[i];
    response_path[i].valid := false;
  end;
  for i: 1..CONFIG_PATH do
    undefine config_path[i];
    config_path[i].valid := false;
  end;

  undefine pending;
  pending_count := 0;
  undefine fifo;
  fifo_count := 0;

  for b: bank_t do
    sums[b] := 0;
    expected[b] := 0;
  end;
  rotate_busy := 0;
  seed_table := false;
  written_seed := false;
  armed_seed := false;
end;

ruleset command: command_t; beat: mask_t; request: request_t; pop: boolean do
  rule "edge"
    accepted(command, beat, request, pop)
  ==>
  begin
    clock(command, beat, request, pop);
  end;
end;

invariant "every sum counts each update once"
  forall b: bank_t do updates_in_flight(b) | sums[b] = expected[b] end;

liveness "the block can return to idle"
  idle();
