-- Lane read-modify-write pipeline, one rule firing per clock edge.
-- We model the SRAM address register, the read, the capture register, the result
-- register and the write, with the forwarding history and its early compares, for
-- updates, readouts and read-and-clear entering at the address register. A read
-- and a write of one index at the same edge return any value. The upstream stages
-- (phasor, multiply, scale), the product clamp and the second SRAM of the pair are
-- left out, and sums are cut to -1..1 with two indices.

const
  INDICES: 2;
  SUM_MAX: 1;

  -- make model also runs depth 2 and a clear that forwards the returned sum, and
  -- expects a counterexample from each
  HISTORY_DEPTH: 3;
  CLEAR_FORWARDS_ZERO: true;

type
  index_t: scalarset(INDICES);
  value_t: -SUM_MAX..SUM_MAX;
  wide_t: -2 * SUM_MAX - 1..2 * SUM_MAX + 1;
  addend_t: -1..1;
  kind_t: enum { UPDATE, READ, READ_CLEAR };

  op_t: record
    valid: boolean;
    kind: kind_t;
    index: index_t;
    addend: addend_t;
  end;

  read_stage_t: record
    op: op_t;
    data: value_t;
  end;

  capture_stage_t: record
    op: op_t;
    data: value_t;
    match: array [0..2] of boolean;
  end;

  result_stage_t: record
    op: op_t;
    writes: boolean;
    written: value_t;
    forward: value_t;
  end;

  entry_t: record
    valid: boolean;
    index: index_t;
    value: value_t;
  end;

var
  address: op_t;
  read: read_stage_t;
  capture: capture_stage_t;
  result: result_stage_t;
  history: array [0..1] of entry_t;
  sram: array [index_t] of value_t;
  overflow: boolean;

  -- Reference sums, applied when an op reaches the result register. The pipeline
  -- keeps order, so this is each sum with exactly the ops that entered before.
  exact: array [index_t] of value_t;
  exact_overflow: boolean;

function saturate(value: wide_t): value_t;
begin
  if value > SUM_MAX then
    return SUM_MAX;
  elsif value < -SUM_MAX then
    return -SUM_MAX;
  end;
  return value;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_entry(var entry: entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

function collides(): boolean;
begin
  return address.valid & result.op.valid & result.writes & address.index = result.op.index;
end;

function idle(): boolean;
begin
  return !address.valid & !read.op.valid & !capture.op.valid & !result.op.valid;
end;

procedure clock(input: op_t; garbage: value_t);
var
  next_read: read_stage_t;
  next_capture: capture_stage_t;
  next_result: result_stage_t;
  next_history: array [0..1] of entry_t;
  base: value_t;
  total: wide_t;
begin
  -- write port and history
  clear_entry(next_history[0]);
  if result.op.valid & result.writes then
    next_history[0].valid := true;
    next_history[0].index := result.op.index;
    next_history[0].value := result.forward;
  end;
  next_history[1] := history[0];

  -- read port, undefined on a same-edge write of the same index
  undefine next_read;
  next_read.op := address;
  if address.valid then
    if collides() then
      next_read.data := garbage;
    else
      next_read.data := sram[address.index];
    end;
  end;

  -- capture, with the compares for the next cycle
  undefine next_capture;
  next_capture.op := read.op;
  if read.op.valid then
    next_capture.data := read.data;
    next_capture.match[0] := capture.op.valid & capture.op.kind != READ & capture.op.index = read.op.index;
    next_capture.match[1] := result.op.valid & result.writes & result.op.index = read.op.index;
    next_capture.match[2] := history[0].valid & history[0].index = read.op.index;
  end;

  -- forward select, add and saturate
  undefine next_result;
  next_result.op := capture.op;
  if capture.op.valid then
    if capture.match[0] then
      base := result.forward;
    elsif capture.match[1] then
      base := history[0].value;
    elsif capture.match[2] & HISTORY_DEPTH >= 3 then
      base := history[1].value;
    else
      base := capture.data;
    end;

    switch capture.op.kind
    case UPDATE:
      total := base + capture.op.addend;
      if total != saturate(total) then
        overflow := true;
      end;
      next_result.writes := true;
      next_result.written := saturate(total);
      next_result.forward := saturate(total);

      total := exact[capture.op.index] + capture.op.addend;
      if total != saturate(total) then
        exact_overflow := true;
      end;
      exact[capture.op.index] := saturate(total);
      assert next_result.written = exact[capture.op.index] "update adds to a wrong sum";
    case READ:
      assert base = exact[capture.op.index] "readout returns a wrong sum";
      next_result.writes := false;
    case READ_CLEAR:
      assert base = exact[capture.op.index] "read-and-clear returns a wrong sum";
      exact[capture.op.index] := 0;
      next_result.writes := true;
      next_result.written := 0;
      if CLEAR_FORWARDS_ZERO then
        next_result.forward := 0;
      else
        next_result.forward := base;
      end;
    end;
  end;

  if result.op.valid & result.writes then
    sram[result.op.index] := result.written;
  end;

  address := input;
  read := next_read;
  capture := next_capture;
  result := next_result;
  history := next_history;
end;

startstate "reset"
begin
  clear_op(address);
  undefine read;
  read.op.valid := false;
  undefine capture;
  capture.op.valid := false;
  undefine result;
  result.op.valid := false;
  for i: 0..1 do
    clear_entry(history[i]);
  end;
  for i: index_t do
    sram[i] := 0;
    exact[i] := 0;
  end;
  overflow := false;
  exact_overflow := false;
end;

ruleset garbage: value_t do

  rule "bubble"
    collides() | garbage = 0
  ==>
  var
    input: op_t;
  begin
    clear_op(input);
    clock(input, garbage);
  end;

  ruleset index: index_t; addend: addend_t do
    rule "update"
      collides() | garbage = 0
    ==>
    var
      input: op_t;
    begin
      clear_op(input);
      input.valid := true;
      input.kind := UPDATE;
      input.index := index;
      input.addend := addend;
      clock(input, garbage);
    end;
  end;

  ruleset index: index_t; kind: kind_t do
    rule "readout"
      kind != UPDATE & (collides() | garbage = 0)
    ==>
    var
      input: op_t;
    begin
      clear_op(input);
      input.valid := true;
      input.kind := kind;
      input.index := index;
      clock(input, garbage);
    end;
  end;

end;

invariant "every sum equals the reference once the pipeline is empty"
  idle() -> forall i: index_t do sram[i] = exact[i] end;

invariant "overflow flag equals the reference once the pipeline is empty"
  idle() -> overflow = exact_overflow;
