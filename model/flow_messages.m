const
  FLOWS: 2;
  LOST: 2;
  PACKETS: 3;
  STEER: 2;

  -- 0 none, 1 no SR4 (the traffic manager keeps its priority queue and notices over a
  -- core reset), 2 no SR5 (a lost entry ages like count 0), 3 demotion without the drain
  FAULT: 0;

  -- bulk packets queued over a core reset or a flow clear are exempt from the order check
  ORDER_EXEMPT_OVER_CLEAR: true;

  -- a flow clear waits until no decision is in flight on the steering outputs
  CLEAR_WAITS_FOR_DECISIONS: true;

type
  flow_t: 0..FLOWS - 1;
  epoch_t: 0..3;
  count_t: 0..LOST;

  entry_t: record
    bulk: boolean;
    tag: epoch_t;
    count: count_t;
  end;

  packet_t: record
    valid: boolean;
    flow: flow_t;
    bulk: boolean;
    epoch: epoch_t;
    stale: boolean;
  end;

  decision_t: record
    valid: boolean;
    flow: flow_t;
    bulk: boolean;
    epoch: epoch_t;
  end;

var
  entry: array [flow_t] of entry_t;
  epoch: epoch_t;
  steer: array [0..STEER - 1] of decision_t;
  queue: array [0..PACKETS - 1] of packet_t;
  notices: array [flow_t] of 0..PACKETS;

procedure clear_packet(var packet: packet_t);
begin
  undefine packet;
  packet.valid := false;
end;

procedure clear_decision(var decision: decision_t);
begin
  undefine decision;
  decision.valid := false;
end;

function queued(): 0..PACKETS;
var
  used: 0..PACKETS;
begin
  used := 0;
  for place: 0..PACKETS - 1 do
    if queue[place].valid then
      used := used + 1;
    end;
  end;
  return used;
end;

function steering(): 0..STEER;
var
  used: 0..STEER;
begin
  used := 0;
  for place: 0..STEER - 1 do
    if steer[place].valid then
      used := used + 1;
    end;
  end;
  return used;
end;

function noticed(): 0..FLOWS * PACKETS;
var
  total: 0..FLOWS * PACKETS;
begin
  total := 0;
  for flow: flow_t do
    total := total + notices[flow];
  end;
  return total;
end;

-- packets of a flow in one queue, not counting those left from before a clear
function holds(flow: flow_t; bulk: boolean): boolean;
begin
  return exists place: 0..PACKETS - 1 do
    queue[place].valid & queue[place].flow = flow & queue[place].bulk = bulk
    & !queue[place].stale
  end;
end;

function priority_outstanding(flow: flow_t): 0..PACKETS + STEER + PACKETS;
var
  total: 0..PACKETS + STEER + PACKETS;
begin
  total := notices[flow];
  for place: 0..PACKETS - 1 do
    if queue[place].valid & queue[place].flow = flow & !queue[place].bulk then
      total := total + 1;
    end;
  end;
  for place: 0..STEER - 1 do
    if steer[place].valid & steer[place].flow = flow & !steer[place].bulk then
      total := total + 1;
    end;
  end;
  return total;
end;

function recent(tag: epoch_t): boolean;
begin
  return tag = epoch | tag = (epoch + 3) % 4;
end;

-- decision table; heavy matters only where the table reads it
function reads_heavy(flow: flow_t): boolean;
begin
  if entry[flow].bulk then
    return !recent(entry[flow].tag);
  end;
  if entry[flow].count = LOST then
    return FAULT = 2 & !recent(entry[flow].tag);
  end;
  return entry[flow].count = 0 | FAULT = 3;
end;

procedure remove_packet(place: 0..PACKETS - 1);
begin
  for later: 0..PACKETS - 2 do
    if later >= place then
      queue[later] := queue[later + 1];
    end;
  end;
  clear_packet(queue[PACKETS - 1]);
end;

procedure dequeue(bulk: boolean);
var
  found: 0..PACKETS;
  flow: flow_t;
begin
  found := PACKETS;
  for place: 0..PACKETS - 1 do
    if found = PACKETS & queue[place].valid & queue[place].bulk = bulk then
      found := place;
    end;
  end;
  flow := queue[found].flow;
  for place: 0..PACKETS - 1 do
    if place < found & queue[place].valid & queue[place].flow = flow then
      assert queue[place].stale | queue[found].stale "packet of a flow overtaken by a later one";
    end;
  end;
  remove_packet(found);
  if !bulk then
    notices[flow] := notices[flow] + 1;
  end;
end;

procedure clear_table();
begin
  for flow: flow_t do
    entry[flow].bulk := false;
    entry[flow].tag := 0;
    entry[flow].count := 0;
  end;
  for place: 0..PACKETS - 1 do
    if queue[place].valid & ORDER_EXEMPT_OVER_CLEAR then
      queue[place].stale := true;
    end;
  end;
end;

startstate
begin
  epoch := 0;
  for flow: flow_t do
    notices[flow] := 0;
  end;
  for place: 0..STEER - 1 do
    clear_decision(steer[place]);
  end;
  for place: 0..PACKETS - 1 do
    clear_packet(queue[place]);
  end;
  clear_table();
end;

-- a descriptor is decided and its steering decision sent
ruleset flow: flow_t; heavy: boolean do
rule "decision"
  steering() < STEER & queued() + steering() + noticed() < PACKETS
  & (!heavy | reads_heavy(flow))
==>
var
  current: entry_t;
  bulk: boolean;
  place: 0..STEER;
begin
  current := entry[flow];
  if current.bulk & recent(current.tag) then
    bulk := true;
  else
    if current.bulk then
      cover "a bulk entry aged back to priority" true;
      current.bulk := false;
      current.count := 0;
    end;
    if current.count = LOST & (FAULT != 2 | recent(current.tag)) then
      bulk := false;
    elsif current.count = LOST then
      current.count := 0;
      bulk := heavy;
      if !bulk then
        current.count := 1;
      end;
    elsif heavy & (current.count = 0 | FAULT = 3) then
      bulk := true;
      current.bulk := true;
      current.count := 0;
    else
      bulk := false;
      current.count := current.count + 1;
    end;
  end;
  current.tag := epoch;
  entry[flow] := current;

  place := steering();
  steer[place].valid := true;
  steer[place].flow := flow;
  steer[place].bulk := bulk;
  steer[place].epoch := epoch;
end;
end;

-- the traffic manager takes the oldest steering decision
rule "enqueue"
  steer[0].valid
==>
var
  place: 0..PACKETS;
  decision: decision_t;
begin
  decision := steer[0];
  if decision.bulk then
    assert !holds(decision.flow, false) "bulk decision while priority packets of the flow are queued";
  else
    assert !holds(decision.flow, true) "priority decision while bulk packets of the flow are queued";
  end;

  place := queued();
  queue[place].valid := true;
  queue[place].flow := decision.flow;
  queue[place].bulk := decision.bulk;
  queue[place].epoch := decision.epoch;
  queue[place].stale := false;

  for later: 0..STEER - 2 do
    steer[later] := steer[later + 1];
  end;
  clear_decision(steer[STEER - 1]);
end;

rule "priority dequeue"
  exists place: 0..PACKETS - 1 do queue[place].valid & !queue[place].bulk end
==>
begin
  dequeue(false);
end;

rule "bulk dequeue"
  exists place: 0..PACKETS - 1 do queue[place].valid & queue[place].bulk end
==>
begin
  dequeue(true);
end;

ruleset flow: flow_t do
rule "notice"
  notices[flow] > 0
==>
begin
  notices[flow] := notices[flow] - 1;
  assert !entry[flow].bulk "notice for a bulk flow";
  if entry[flow].count != LOST then
    assert entry[flow].count > 0 "notice for a flow with no packet outstanding";
    entry[flow].count := entry[flow].count - 1;
  end;
end;
end;

-- a bulk packet leaves within one whole epoch
rule "epoch"
  !exists place: 0..PACKETS - 1 do
    queue[place].valid & queue[place].bulk & !queue[place].stale
    & queue[place].epoch = (epoch + 3) % 4
  end
  & !exists place: 0..STEER - 1 do
    steer[place].valid & steer[place].bulk & steer[place].epoch = (epoch + 3) % 4
  end
==>
begin
  epoch := (epoch + 1) % 4;
end;

rule "core reset" true
==>
begin
  epoch := 0;
  for place: 0..STEER - 1 do
    clear_decision(steer[place]);
  end;
  if FAULT != 1 then
    for place := PACKETS - 1 to 0 by -1 do
      if queue[place].valid & !queue[place].bulk then
        remove_packet(place);
      end;
    end;
    for flow: flow_t do
      notices[flow] := 0;
    end;
  end;
  clear_table();
end;

-- software starts a flow clear once the priority queue has drained
rule "flow clear"
  !exists place: 0..PACKETS - 1 do queue[place].valid & !queue[place].bulk end
  & (forall flow: flow_t do notices[flow] = 0 end)
  & (!CLEAR_WAITS_FOR_DECISIONS | steering() = 0)
==>
begin
  clear_table();
end;

invariant "count equals priority packets outstanding"
  forall flow: flow_t do
    entry[flow].count = LOST
    | (entry[flow].bulk & entry[flow].count = 0 & priority_outstanding(flow) = 0)
    | (!entry[flow].bulk & entry[flow].count = priority_outstanding(flow))
  end;

invariant "a lost entry stays priority"
  forall flow: flow_t do
    entry[flow].count != LOST | !entry[flow].bulk
  end;

liveness "the traffic manager's queues drain"
  queued() = 0;

cover "demoted flow"
  exists flow: flow_t do entry[flow].bulk end;

cover "lost entry"
  exists flow: flow_t do entry[flow].count = LOST end;
