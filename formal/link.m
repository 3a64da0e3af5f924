-- Tringa link and switch

const
  -- Select a deliberately broken variant (0 is the design)
  FAULT: 0;

  -- Reduced sizes, argued in Tringa protocol models, section "Sizes"
  TILES: 2;
  LINK_REGS: 2;
  TILE_FIFO_DEPTH: 2;
  MESH_FIFO_DEPTH: 2;
  QUEUE_DEPTH: 2;
  RECEIVE_DEPTH: 2;
  REMOTE_DEPTH: 2;
  MAX_DEPTH: 2;
  SCRIPT_LENGTH: 5;

  -- Port numbers of the model (the mesh port is port 8 in the design)
  MESH: 2;
  BAD: 3;
  REMOTE: 2;

  -- Scenarios
  STREAMS: 0;
  RESET: 1;
  CODES: 2;
  TEST: 3;
  MESH_SETUP: 4;

type
  tile_t: 0..TILES-1;
  port_t: 0..3;
  output_t: 0..2;
  source_t: 0..2;
  seq_t: 0..SCRIPT_LENGTH-1;
  count_t: 0..SCRIPT_LENGTH;
  depth_t: 0..MAX_DEPTH;
  address_t: 0..7;
  tag_t: 0..1;
  stream_t: 0..TILES+1;
  scenario_t: 0..4;

  kind_t: enum { CHANNEL, WRITE_ADDRESS, WRITE_DATA, UNUSED };
  fate_t: enum { PENDING, TAKEN, DONE, DROPPED };
  bist_t: enum { BIST_IDLE, BIST_MARKED, BIST_MARCH };

  -- Name each flit of the traffic scripts by what its header carries
  template_t: enum {
    CHANNEL_T0, CHANNEL_T1, CHANNEL_MESH, CHANNEL_BAD,
    UNUSED_T1, UNUSED_MESH,
    ADDRESS_T1_2, DATA_T1_2, DATA_T1_3,
    ADDRESS_T1_TAG0_4, ADDRESS_T1_TAG1_6, DATA_T1_TAG0_4, DATA_T1_TAG1_6
  };

  -- Carry the source and sequence number as ghost fields for the checks
  flit_t: record
    port: port_t;
    source: source_t;
    seq: seq_t;
  end;

  fifo_t: record
    count: depth_t;
    entry: array [0..MAX_DEPTH-1] of flit_t;
  end;

  pipe_t: record
    count: 0..LINK_REGS;
    entry: array [0..LINK_REGS-1] of flit_t;
  end;

  pointer_t: record
    valid: boolean;
    address: address_t;
  end;

var
  scenario: scenario_t;

  -- Traffic sources
  sent: array [source_t] of count_t;
  fate: array [source_t] of array [seq_t] of fate_t;
  send_credit: array [source_t] of depth_t;
  uplink: array [source_t] of pipe_t;
  up_return: array [source_t] of depth_t;

  -- Switch
  input_fifo: array [source_t] of fifo_t;
  out_credit: array [output_t] of depth_t;
  downlink: array [output_t] of pipe_t;
  down_return: array [output_t] of depth_t;
  mesh_hold: boolean;

  -- Tiles
  queue: array [tile_t] of fifo_t;
  receive: array [tile_t] of fifo_t;
  write_port: array [tile_t] of fifo_t;
  pointer: array [tile_t] of array [stream_t] of pointer_t;
  tile_reset: array [tile_t] of boolean;
  bist: array [tile_t] of bist_t;
  event_used: boolean;

  -- Neighbour cluster on the mesh port
  remote_fifo: fifo_t;

-- Traffic scripts

function script(s: source_t; q: seq_t): template_t;
begin
  switch scenario
    case STREAMS:
      switch s
        case 0:
          switch q
            case 0: return ADDRESS_T1_2;
            case 1: return DATA_T1_2;
            case 2: return DATA_T1_3;
            else return CHANNEL_T1;
          end;
        case 1: return CHANNEL_T0;
        else
          switch q
            case 0: return ADDRESS_T1_TAG0_4;
            case 1: return ADDRESS_T1_TAG1_6;
            case 2: return DATA_T1_TAG0_4;
            case 3: return DATA_T1_TAG1_6;
            else return CHANNEL_T1;
          end;
      end;
    case RESET:
      switch s
        case 0:
          switch q
            case 0: return ADDRESS_T1_2;
            case 1: return DATA_T1_2;
            case 2: return DATA_T1_3;
            else return CHANNEL_T1;
          end;
        case 1: return CHANNEL_T0;
        else return CHANNEL_T1;
      end;
    case CODES:
      switch s
        case 0:
          switch q
            case 0: return CHANNEL_BAD;
            case 1: return UNUSED_T1;
            case 2: return CHANNEL_T1;
            else return UNUSED_MESH;
          end;
        case 1: return CHANNEL_MESH;
        else if q = 0 then return CHANNEL_T1; else return CHANNEL_MESH; end;
      end;
    case TEST:
      switch s
        case 0: return CHANNEL_T1;
        case 1: return CHANNEL_T0;
        else return CHANNEL_T1;
      end;
    else
      switch s
        case 0: return CHANNEL_MESH;
        case 1: return CHANNEL_MESH;
        else return CHANNEL_T0;
      end;
  end;
end;

function script_length(s: source_t): count_t;
begin
  switch scenario
    case STREAMS:
      switch s
        case 0: return 4;
        case 1: return 1;
        else return 5;
      end;
    case RESET:
      switch s
        case 0: return 4;
        case 1: return 1;
        else return 1;
      end;
    case CODES:
      switch s
        case 0: return 4;
        case 1: return 1;
        else return 2;
      end;
    case TEST:
      switch s
        case 0: return 3;
        case 1: return 1;
        else return 1;
      end;
    else
      switch s
        case 0: return 2;
        case 1: return 1;
        else return 1;
      end;
  end;
end;

function template_port(x: template_t): port_t;
begin
  switch x
    case CHANNEL_T0: return 0;
    case CHANNEL_MESH, UNUSED_MESH: return MESH;
    case CHANNEL_BAD: return BAD;
    else return 1;
  end;
end;

function template_kind(x: template_t): kind_t;
begin
  switch x
    case CHANNEL_T0, CHANNEL_T1, CHANNEL_MESH, CHANNEL_BAD: return CHANNEL;
    case UNUSED_T1, UNUSED_MESH: return UNUSED;
    case ADDRESS_T1_2, ADDRESS_T1_TAG0_4, ADDRESS_T1_TAG1_6: return WRITE_ADDRESS;
    else return WRITE_DATA;
  end;
end;

function template_tag(x: template_t): tag_t;
begin
  switch x
    case ADDRESS_T1_TAG1_6, DATA_T1_TAG1_6: return 1;
    else return 0;
  end;
end;

-- Give the address that an address flit carries or that a data flit must land at
function template_address(x: template_t): address_t;
begin
  switch x
    case DATA_T1_3: return 3;
    case ADDRESS_T1_TAG0_4, DATA_T1_TAG0_4: return 4;
    case ADDRESS_T1_TAG1_6, DATA_T1_TAG1_6: return 6;
    else return 2;
  end;
end;

function kind_of(f: flit_t): kind_t;
begin
  return template_kind(script(f.source, f.seq));
end;

function dest_of(f: flit_t): port_t;
begin
  return template_port(script(f.source, f.seq));
end;

function input_depth(s: source_t): depth_t;
begin
  if s = REMOTE then return MESH_FIFO_DEPTH; end;
  return TILE_FIFO_DEPTH;
end;

-- FIFO operations

procedure fifo_push(var q: fifo_t; f: flit_t; depth: depth_t);
begin
  assert q.count < depth "FIFO overflow";
  q.entry[q.count] := f;
  q.count := q.count + 1;
end;

procedure fifo_pop(var q: fifo_t);
begin
  for i := 0 to MAX_DEPTH - 1 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure fifo_clear(var q: fifo_t);
begin
  for i := 0 to MAX_DEPTH - 1 do
    if i < q.count then
      fate[q.entry[i].source][q.entry[i].seq] := DROPPED;
    end;
  end;
  undefine q.entry;
  q.count := 0;
end;

procedure pipe_push(var p: pipe_t; f: flit_t);
begin
  assert p.count < LINK_REGS "link register overrun";
  p.entry[p.count] := f;
  p.count := p.count + 1;
end;

procedure pipe_pop(var p: pipe_t);
begin
  for i := 0 to LINK_REGS - 1 do
    if i + 1 < p.count then
      p.entry[i] := p.entry[i + 1];
    end;
  end;
  p.count := p.count - 1;
  undefine p.entry[p.count];
end;

procedure pipe_clear(var p: pipe_t);
begin
  for i := 0 to LINK_REGS - 1 do
    if i < p.count then
      fate[p.entry[i].source][p.entry[i].seq] := DROPPED;
    end;
  end;
  undefine p.entry;
  p.count := 0;
end;

-- Order and flag checks

-- Require every earlier flit of the same source for the same port to have left the network
procedure check_order(f: flit_t);
begin
  for q := 0 to SCRIPT_LENGTH - 1 do
    if q < f.seq then
      if template_port(script(f.source, q)) = dest_of(f) then
        assert fate[f.source][q] != PENDING "flit overtook an earlier flit of its source";
      end;
    end;
  end;
end;

-- Require every earlier store-write flit of the source to be written before the flag is read
procedure check_flag(f: flit_t);
begin
  for q := 0 to SCRIPT_LENGTH - 1 do
    if q < f.seq then
      if template_port(script(f.source, q)) = dest_of(f)
         & template_kind(script(f.source, q)) != CHANNEL then
        assert fate[f.source][q] = DONE | fate[f.source][q] = DROPPED "flag read before its store-write data was written";
      end;
    end;
  end;
end;

function blocked_output(p: port_t): boolean;
begin
  if p < TILES then
    return tile_reset[p] | bist[p] != BIST_IDLE;
  end;
  return false;
end;

-- Store-write port

-- Select the write pointer by the rewritten port field, and by the tag for the mesh port
function stream_of(f: flit_t): stream_t;
begin
  if f.port = MESH then
    if FAULT = 5 then
      return TILES;
    end;
    return TILES + template_tag(script(f.source, f.seq));
  end;
  return f.port;
end;

procedure store_write(t: tile_t; f: flit_t);
var stream: stream_t;
begin
  stream := stream_of(f);
  if kind_of(f) = WRITE_ADDRESS then
    pointer[t][stream].valid := true;
    pointer[t][stream].address := template_address(script(f.source, f.seq));
    fate[f.source][f.seq] := DONE;
  elsif pointer[t][stream].valid then
    assert pointer[t][stream].address = template_address(script(f.source, f.seq)) "store-write data landed at the wrong address";
    pointer[t][stream].address := pointer[t][stream].address + 1;
    fate[f.source][f.seq] := DONE;
  else
    fate[f.source][f.seq] := DROPPED;
  end;
end;

procedure clear_pointers(t: tile_t);
begin
  for i: stream_t do
    if FAULT = 6 & pointer[t][i].valid then
      pointer[t][i].address := 0;
    else
      pointer[t][i].valid := false;
      undefine pointer[t][i].address;
    end;
  end;
end;

-- Cluster reset

-- Clear everything behind rst_n, and the neighbour too unless it keeps running
procedure reset_cluster(neighbour_in_reset: boolean);
begin
  for s: source_t do
    if neighbour_in_reset | s != REMOTE then
      pipe_clear(uplink[s]);
      send_credit[s] := input_depth(s);
    end;
    up_return[s] := 0;
    fifo_clear(input_fifo[s]);
  end;
  for o: output_t do
    pipe_clear(downlink[o]);
    if neighbour_in_reset | o != MESH then
      down_return[o] := 0;
    end;
  end;
  for t: tile_t do
    out_credit[t] := QUEUE_DEPTH;
    fifo_clear(queue[t]);
    fifo_clear(receive[t]);
    fifo_clear(write_port[t]);
    clear_pointers(t);
    tile_reset[t] := false;
    bist[t] := BIST_IDLE;
  end;
  out_credit[MESH] := REMOTE_DEPTH;
  mesh_hold := false;
  if neighbour_in_reset then
    fifo_clear(remote_fifo);
  end;
end;

ruleset sc: scenario_t do
  startstate "scenario"
    scenario := sc;
    event_used := false;
    for s: source_t do
      sent[s] := 0;
      for q: seq_t do
        fate[s][q] := PENDING;
      end;
      undefine uplink[s].entry;
      uplink[s].count := 0;
      undefine input_fifo[s].entry;
      input_fifo[s].count := 0;
    end;
    for o: output_t do
      undefine downlink[o].entry;
      downlink[o].count := 0;
    end;
    for t: tile_t do
      undefine queue[t].entry;
      queue[t].count := 0;
      undefine receive[t].entry;
      receive[t].count := 0;
      undefine write_port[t].entry;
      write_port[t].count := 0;
      for i: stream_t do
        pointer[t][i].valid := false;
        undefine pointer[t][i].address;
      end;
    end;
    undefine remote_fifo.entry;
    remote_fifo.count := 0;
    reset_cluster(true);
  end;
end;

-- Senders

ruleset s: source_t do
  rule "send flit"
    sent[s] < script_length(s)
    & send_credit[s] > 0
    & uplink[s].count < LINK_REGS
    & (s = REMOTE | (!tile_reset[s] & bist[s] = BIST_IDLE))
  ==>
  var f: flit_t;
  begin
    f.port := template_port(script(s, sent[s]));
    f.source := s;
    f.seq := sent[s];
    send_credit[s] := send_credit[s] - 1;
    pipe_push(uplink[s], f);
    sent[s] := sent[s] + 1;
  end;

  rule "flit reaches switch input"
    uplink[s].count > 0
  ==>
  var f: flit_t;
  begin
    f := uplink[s].entry[0];
    pipe_pop(uplink[s]);
    if s != REMOTE & tile_reset[s] then
      fate[f.source][f.seq] := DROPPED;
    else
      fifo_push(input_fifo[s], f, input_depth(s));
    end;
  end;

  rule "credit returns to sender"
    up_return[s] > 0
  ==>
  begin
    up_return[s] := up_return[s] - 1;
    if s = REMOTE | !tile_reset[s] then
      assert send_credit[s] < input_depth(s) "sender credit above the FIFO depth";
      send_credit[s] := send_credit[s] + 1;
    end;
  end;
end;

-- Switch inputs

ruleset s: source_t do
  rule "drop flit for a bad port"
    input_fifo[s].count > 0
    & input_fifo[s].entry[0].port = BAD
  ==>
  var f: flit_t;
  begin
    f := input_fifo[s].entry[0];
    fifo_pop(input_fifo[s]);
    fate[f.source][f.seq] := DROPPED;
    if FAULT != 1 then
      up_return[s] := up_return[s] + 1;
    end;
  end;

  rule "drop flit that wins a tile in reset or under test"
    input_fifo[s].count > 0
    & input_fifo[s].entry[0].port != BAD
    & blocked_output(input_fifo[s].entry[0].port)
  ==>
  var f: flit_t;
  begin
    f := input_fifo[s].entry[0];
    fifo_pop(input_fifo[s]);
    fate[f.source][f.seq] := DROPPED;
    if !(FAULT = 3 & bist[f.port] != BIST_IDLE) then
      up_return[s] := up_return[s] + 1;
    end;
  end;

  -- Fire in any order, which covers the round-robin arbiter among other orders
  ruleset o: output_t do
    rule "grant output"
      input_fifo[s].count > 0
      & input_fifo[s].entry[0].port = o
      & !blocked_output(o)
      & out_credit[o] > 0
      & downlink[o].count < LINK_REGS
      & !(o = MESH & mesh_hold)
    ==>
    var f: flit_t;
    begin
      f := input_fifo[s].entry[0];
      fifo_pop(input_fifo[s]);
      up_return[s] := up_return[s] + 1;
      out_credit[o] := out_credit[o] - 1;
      if FAULT != 11 then
        f.port := s;
      end;
      pipe_push(downlink[o], f);
    end;
  end;
end;

ruleset o: output_t do
  rule "credit returns to switch output"
    down_return[o] > 0
  ==>
  begin
    down_return[o] := down_return[o] - 1;
    if o = MESH then
      if out_credit[o] < REMOTE_DEPTH then
        out_credit[o] := out_credit[o] + 1;
      end;
    elsif !tile_reset[o] then
      assert out_credit[o] < QUEUE_DEPTH "output credit above the queue depth";
      out_credit[o] := out_credit[o] + 1;
    end;
  end;
end;

-- Tile input queue

ruleset t: tile_t do
  rule "flit reaches tile"
    downlink[t].count > 0
  ==>
  var f: flit_t;
  begin
    f := downlink[t].entry[0];
    pipe_pop(downlink[t]);
    assert f.port = f.source "port field not rewritten to the source";
    if tile_reset[t] then
      fate[f.source][f.seq] := DROPPED;
    elsif kind_of(f) = UNUSED & FAULT != 2 then
      fate[f.source][f.seq] := DROPPED;
      if FAULT != 13 then
        down_return[t] := down_return[t] + 1;
      end;
    elsif kind_of(f) = CHANNEL & (queue[t].count = 0 | FAULT = 12) & receive[t].count < RECEIVE_DEPTH then
      check_order(f);
      fate[f.source][f.seq] := TAKEN;
      fifo_push(receive[t], f, RECEIVE_DEPTH);
      down_return[t] := down_return[t] + 1;
    else
      fifo_push(queue[t], f, QUEUE_DEPTH);
    end;
  end;

  rule "channel flit moves to receive FIFO"
    queue[t].count > 0
    & kind_of(queue[t].entry[0]) = CHANNEL
    & receive[t].count < RECEIVE_DEPTH
  ==>
  var f: flit_t;
  begin
    f := queue[t].entry[0];
    fifo_pop(queue[t]);
    check_order(f);
    fate[f.source][f.seq] := TAKEN;
    fifo_push(receive[t], f, RECEIVE_DEPTH);
    down_return[t] := down_return[t] + 1;
  end;

  -- Firing this rule is a bank grant, so a lost bank is the rule not firing
  rule "store-write port writes"
    FAULT != 4
    & queue[t].count > 0
    & (kind_of(queue[t].entry[0]) = WRITE_ADDRESS | kind_of(queue[t].entry[0]) = WRITE_DATA)
    & bist[t] != BIST_MARCH
  ==>
  var f: flit_t;
  begin
    f := queue[t].entry[0];
    fifo_pop(queue[t]);
    check_order(f);
    store_write(t, f);
    down_return[t] := down_return[t] + 1;
  end;

  -- Broken variant with a holding register that frees the queue entry before the write
  rule "store-write port takes flit early"
    FAULT = 4
    & queue[t].count > 0
    & (kind_of(queue[t].entry[0]) = WRITE_ADDRESS | kind_of(queue[t].entry[0]) = WRITE_DATA)
    & write_port[t].count = 0
  ==>
  var f: flit_t;
  begin
    f := queue[t].entry[0];
    fifo_pop(queue[t]);
    check_order(f);
    fate[f.source][f.seq] := TAKEN;
    fifo_push(write_port[t], f, 1);
    down_return[t] := down_return[t] + 1;
  end;

  rule "store-write port writes held flit"
    write_port[t].count > 0
    & bist[t] != BIST_MARCH
  ==>
  var f: flit_t;
  begin
    f := write_port[t].entry[0];
    fifo_pop(write_port[t]);
    store_write(t, f);
  end;

  -- Run is low from the test request to the end of the test
  rule "program reads channel"
    receive[t].count > 0
    & !tile_reset[t]
    & bist[t] = BIST_IDLE
  ==>
  var f: flit_t;
  begin
    f := receive[t].entry[0];
    fifo_pop(receive[t]);
    check_flag(f);
    fate[f.source][f.seq] := DONE;
  end;
end;

-- Neighbour cluster

rule "mesh flit reaches neighbour"
  downlink[MESH].count > 0
==>
var f: flit_t;
begin
  f := downlink[MESH].entry[0];
  pipe_pop(downlink[MESH]);
  fifo_push(remote_fifo, f, REMOTE_DEPTH);
end;

rule "neighbour reads mesh flit"
  remote_fifo.count > 0
==>
var f: flit_t;
begin
  f := remote_fifo.entry[0];
  fifo_pop(remote_fifo);
  assert f.port = f.source "port field not rewritten to the source";
  check_order(f);
  fate[f.source][f.seq] := DONE;
  down_return[MESH] := down_return[MESH] + 1;
end;

-- Tile reset

rule "tile reset asserted"
  scenario = RESET & !event_used
==>
begin
  event_used := true;
  tile_reset[1] := true;
  fifo_clear(queue[1]);
  fifo_clear(receive[1]);
  fifo_clear(write_port[1]);
  fifo_clear(input_fifo[1]);
  clear_pointers(1);
  send_credit[1] := 0;
  out_credit[1] := QUEUE_DEPTH;
end;

-- Stand for the minimum hold time by waiting until nothing is in flight on the link
rule "tile reset released"
  tile_reset[1]
  & (FAULT = 8
     | (uplink[1].count = 0 & up_return[1] = 0 & downlink[1].count = 0 & down_return[1] = 0))
==>
begin
  tile_reset[1] := false;
  send_credit[1] := TILE_FIFO_DEPTH;
  out_credit[1] := QUEUE_DEPTH;
end;

-- BIST

rule "tile marked under test"
  scenario = TEST & !event_used
==>
begin
  event_used := true;
  bist[1] := BIST_MARKED;
end;

-- Wait only for the flits already granted, because unread channel flits may never leave the queue
rule "march starts"
  bist[1] = BIST_MARKED
  & downlink[1].count = 0
  & (FAULT != 10 | out_credit[1] = QUEUE_DEPTH)
==>
begin
  bist[1] := BIST_MARCH;
end;

rule "march ends"
  bist[1] = BIST_MARCH
==>
begin
  bist[1] := BIST_IDLE;
end;

-- Mesh credit setup and cluster reset

rule "hold set"
  scenario = MESH_SETUP & !mesh_hold
==>
begin
  mesh_hold := true;
end;

rule "hold cleared"
  mesh_hold
==>
begin
  mesh_hold := false;
end;

-- Software loads the count only while no flit on the mesh output waits for its credit
ruleset value: 1..REMOTE_DEPTH + 1 do
  rule "mesh credit load"
    mesh_hold
    & (FAULT = 7 | downlink[MESH].count + remote_fifo.count + down_return[MESH] = 0)
  ==>
  begin
    if value > REMOTE_DEPTH then
      out_credit[MESH] := REMOTE_DEPTH;
    else
      out_credit[MESH] := value;
    end;
  end;
end;

rule "cluster reset"
  scenario = MESH_SETUP & !event_used
==>
begin
  event_used := true;
  reset_cluster(FAULT != 9);
end;

-- Credit conservation

invariant "tile link credits conserved"
  forall s: source_t do
    (s = REMOTE | !tile_reset[s])
    -> send_credit[s] + uplink[s].count + input_fifo[s].count + up_return[s] = input_depth(s)
  end;

invariant "tile queue credits conserved"
  forall t: tile_t do
    !tile_reset[t]
    -> out_credit[t] + downlink[t].count + queue[t].count + down_return[t] = QUEUE_DEPTH
  end;

-- Allow fewer credits after a small load, never more than the neighbour's free entries
invariant "mesh output within the neighbour's free entries"
  out_credit[MESH] + downlink[MESH].count + remote_fifo.count + down_return[MESH] <= REMOTE_DEPTH;

-- Progress

liveness "every flit delivered or dropped"
  forall s: source_t do
    sent[s] = script_length(s)
    & forall q: seq_t do
        q >= script_length(s) | fate[s][q] = DONE | fate[s][q] = DROPPED
      end
  end;
