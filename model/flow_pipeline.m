const
  FLOWS: 2;
  ROWS: 2;
  LOST: 2;
  PLACES: 2;
  DELAY: 1;
  LIMIT: 2;
  WAIT_BOUND: LIMIT + DELAY;
  PENDING_MAX: 3 * PLACES;

  -- 0 none, 1 notices issue on any free read slot (no SR1), 2 no starvation hold (no SR2),
  -- 3 forwarding from two writes while the read skip covers three, 4 a fold leaves its notice
  FAULT: 0;

type
  flow_t: 0..FLOWS - 1;
  row_t: 0..ROWS - 1;
  count_t: 0..LOST;
  place_t: 0..PLACES - 1;

  entry_t: record
    bulk: boolean;
    count: count_t;
  end;

  line_t: array [flow_t] of entry_t;

  kind_t: enum { IDLE, DECISION, NOTICE };

  op_t: record
    kind: kind_t;
    row: row_t;
    flow: flow_t;
    folded: array [flow_t] of 0..PLACES;
    skip: boolean;
    data: line_t;
  end;

  slot_t: record
    valid: boolean;
    row: row_t;
    flow: flow_t;
  end;

  notice_t: record
    valid: boolean;
    flow: flow_t;
    age: 0..WAIT_BOUND + 1;
    held: boolean;
  end;

var
  sram: line_t;
  line: array [0..DELAY - 1] of slot_t;
  address: op_t;
  readout: op_t;
  result: op_t;
  written: op_t;
  written2: op_t;
  side_address: op_t;
  side_readout: op_t;
  side_result: op_t;
  buffer: array [place_t] of notice_t;
  hold: boolean;

  -- reference values kept apart from the data path
  arch: line_t;
  outstanding: array [flow_t] of count_t;
  pending: array [flow_t] of 0..PENDING_MAX;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.kind := IDLE;
end;

procedure clear_notice(var notice: notice_t);
begin
  undefine notice;
  notice.valid := false;
end;

procedure clear_slot(var slot: slot_t);
begin
  undefine slot;
  slot.valid := false;
end;

function in_flight(op: op_t; row: row_t): boolean;
begin
  return op.kind != IDLE & op.row = row;
end;

function occupancy(): 0..PLACES;
var
  used: 0..PLACES;
begin
  used := 0;
  for place: place_t do
    if buffer[place].valid then
      used := used + 1;
    end;
  end;
  return used;
end;

-- keep the buffer oldest first with no gaps
procedure compact();
var
  packed: array [place_t] of notice_t;
  next: 0..PLACES;
begin
  next := 0;
  for place: place_t do
    clear_notice(packed[place]);
  end;
  for place: place_t do
    if buffer[place].valid then
      packed[next] := buffer[place];
      next := next + 1;
    end;
  end;
  buffer := packed;
end;

-- take every buffered notice of a row into an op
procedure fold(var op: op_t; row: row_t);
begin
  for flow: flow_t do
    op.folded[flow] := 0;
  end;
  if row = 0 then
    for place: place_t do
      if buffer[place].valid then
        op.folded[buffer[place].flow] := op.folded[buffer[place].flow] + 1;
        if FAULT != 4 then
          clear_notice(buffer[place]);
        end;
      end;
    end;
    compact();
  end;
end;

procedure accept(flow: flow_t);
var
  place: 0..PLACES;
begin
  place := occupancy();
  buffer[place].valid := true;
  buffer[place].flow := flow;
  buffer[place].age := 0;
  buffer[place].held := false;
  outstanding[flow] := outstanding[flow] - 1;
  pending[flow] := pending[flow] + 1;
end;

procedure apply_notices(var data: line_t; op: op_t);
begin
  for flow: flow_t do
    for notice: 1..PLACES do
      if notice <= op.folded[flow] then
        assert pending[flow] > 0 "notice applied twice";
        pending[flow] := pending[flow] - 1;
        if data[flow].count != LOST then
          assert data[flow].count > 0 "notice found count 0 with a packet outstanding";
          data[flow].count := data[flow].count - 1;
        end;
      end;
    end;
  end;
end;

procedure decide(var data: line_t; flow: flow_t; heavy: boolean);
begin
  if data[flow].bulk then
    return;
  end;
  if data[flow].count = LOST then
    if outstanding[flow] < LOST then
      outstanding[flow] := outstanding[flow] + 1;
    end;
    return;
  end;
  if data[flow].count = 0 & heavy then
    assert outstanding[flow] = 0 & pending[flow] = 0 "demoted with priority packets outstanding";
    data[flow].bulk := true;
    return;
  end;
  data[flow].count := data[flow].count + 1;
  outstanding[flow] := outstanding[flow] + 1;
end;

-- new row of an op from its read data and the writes still in flight
procedure compute(var op: op_t; heavy: boolean);
var
  data: line_t;
  forwarded: boolean;
begin
  if op.kind = IDLE | op.row != 0 then
    undefine op.flow;
    undefine op.folded;
    undefine op.skip;
    undefine op.data;
    return;
  end;

  forwarded := false;
  if !op.skip then
    data := op.data;
  end;
  if FAULT != 3 & in_flight(written2, 0) then
    data := written2.data;
    forwarded := true;
  end;
  if in_flight(written, 0) then
    data := written.data;
    forwarded := true;
  end;
  if in_flight(result, 0) then
    data := result.data;
    forwarded := true;
  end;
  assert !op.skip | forwarded "skipped read with nothing to forward";
  assert data = arch "read or forward missed a write";

  if op.kind = DECISION then
    decide(data, op.flow, heavy);
  end;
  apply_notices(data, op);
  op.data := data;
  arch := data;

  -- only the row and its new data matter from here on
  undefine op.flow;
  undefine op.folded;
  undefine op.skip;
end;

startstate
begin
  for flow: flow_t do
    sram[flow].bulk := false;
    sram[flow].count := 0;
    outstanding[flow] := 0;
    pending[flow] := 0;
  end;
  arch := sram;
  for stage: 0..DELAY - 1 do
    clear_slot(line[stage]);
  end;
  clear_op(address);
  clear_op(readout);
  clear_op(result);
  clear_op(written);
  clear_op(written2);
  clear_op(side_address);
  clear_op(side_readout);
  clear_op(side_result);
  for place: place_t do
    clear_notice(buffer[place]);
  end;
  hold := false;
end;

-- descriptor: 0 none, 1 + flow on row 0, FLOWS + 1 another flow on row 1
-- notice ports: FLOWS means no notice
ruleset descriptor: 0..FLOWS + 1; heavy: boolean; port0: 0..FLOWS; port1: 0..FLOWS do
rule "edge"
  (!heavy | (readout.kind = DECISION & readout.row = 0))
  & (descriptor = 0 | !hold)
  & (port0 != FLOWS | port1 = FLOWS)
  & (port0 = FLOWS | (occupancy() < PLACES & outstanding[port0] > 0))
  & (port1 = FLOWS | (occupancy() <= PLACES - 2
                      & outstanding[port1] > (port0 = port1 ? 1 : 0)))
==>
var
  old_sram: line_t;
  issued: op_t;
  side: op_t;
  chosen: 0..PLACES;
begin
  old_sram := sram;

  -- write port
  if FAULT = 1 then
    assert result.kind = IDLE | side_result.kind = IDLE "two writes in one cycle";
  end;
  if in_flight(result, 0) then
    sram := result.data;
  end;
  if in_flight(side_result, 0) then
    sram := side_result.data;
  end;

  -- new entry, then read data, then address
  compute(readout, heavy);
  compute(side_readout, false);

  written2 := written;
  if result.kind != IDLE then
    written := result;
  else
    written := side_result;
  end;
  result := readout;
  side_result := side_readout;

  readout := address;
  if in_flight(readout, 0) & !readout.skip then
    readout.data := old_sram;
  end;
  side_readout := side_address;
  if in_flight(side_readout, 0) then
    side_readout.data := old_sram;
  end;

  clear_op(issued);
  clear_op(side);
  if line[DELAY - 1].valid then
    issued.kind := DECISION;
    issued.row := line[DELAY - 1].row;
    if issued.row = 0 then
      issued.flow := line[DELAY - 1].flow;
    end;
    issued.skip := in_flight(readout, issued.row) | in_flight(result, issued.row)
                   | in_flight(written, issued.row);
    fold(issued, issued.row);
    if FAULT = 1 & issued.skip & buffer[0].valid then
      side.kind := NOTICE;
      side.row := 0;
      side.skip := false;
      fold(side, 0);
    end;
  elsif buffer[0].valid then
    issued.kind := NOTICE;
    issued.row := 0;
    issued.skip := false;
    fold(issued, 0);
  end;
  if issued.kind = IDLE | issued.row != 0 then
    undefine issued.flow;
  end;
  if issued.kind != IDLE & issued.row != 0 then
    undefine issued.folded;
  end;
  address := issued;
  side_address := side;

  -- descriptor port and the delay line
  for step: 0..DELAY - 1 do
    if step < DELAY - 1 then
      line[DELAY - 1 - step] := line[DELAY - 2 - step];
    end;
  end;
  clear_slot(line[0]);
  if descriptor != 0 then
    line[0].valid := true;
    if descriptor <= FLOWS then
      line[0].row := 0;
      line[0].flow := descriptor - 1;
    else
      line[0].row := 1;
    end;
  end;

  -- notice ports
  for place: place_t do
    if buffer[place].valid then
      buffer[place].age := buffer[place].age + 1;
      assert buffer[place].age <= WAIT_BOUND "notice waited past the starvation bound";
    end;
  end;
  if port0 != FLOWS then
    accept(port0);
  end;
  if port1 != FLOWS then
    accept(port1);
  end;

  -- starvation hold for the oldest notice not yet held
  hold := false;
  if FAULT != 2 then
    chosen := PLACES;
    for place: place_t do
      if chosen = PLACES & buffer[place].valid & !buffer[place].held then
        chosen := place;
      end;
    end;
    if chosen != PLACES then
      if buffer[chosen].age >= LIMIT then
        buffer[chosen].held := true;
        hold := true;
      end;
    end;
  end;
end;
end;

invariant "count equals packets outstanding"
  forall flow: flow_t do
    arch[flow].count = LOST
    | (arch[flow].bulk & arch[flow].count = 0 & outstanding[flow] = 0 & pending[flow] = 0)
    | (!arch[flow].bulk & arch[flow].count = outstanding[flow] + pending[flow])
  end;

cover "a decision skips its read"
  readout.kind = DECISION & readout.skip;

cover "a skipped read forwarded from the oldest write"
  readout.kind = DECISION & readout.skip & readout.row = 0 & !in_flight(result, 0)
  & !in_flight(written, 0) & in_flight(written2, 0);

cover "two notices folded into one decision"
  readout.kind = DECISION & readout.row = 0 & readout.folded[0] + readout.folded[1] = 2;

cover "starvation hold"
  hold;

cover "lost entry"
  arch[0].count = LOST;

cover "demoted flow"
  arch[0].bulk;
