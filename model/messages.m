-- Messages between the mesh, one set of one bank of the slice, and memory

const
  REQUESTERS: 2;
  CLASSES: 2;
  LINES: 2;
  WAYS: 1;
  FILL_ENTRIES: 1;
  WB_ENTRIES: 1;
  VALUES: 2;
  REQ_FLITS: 2;
  RSP_FLITS: 1;
  RD_SLOTS: 1;
  WR_FLITS: 2;
  FILL_FLITS: 1;
  ACK_FLITS: 1;
  REPLAY_DEPTH: 2;

  -- Variants of the rules: 1 takes the rule as written, 0 the proposed one
  CREDITS_AT_RISE: 0;
  SHORT_PEER_DOWN: 0;
  SAME_LINE_TO_REPLAY: 0;
  WAKE_ONLY_ON_BUFFERS: 0;

  -- Faults taken: resets of the slice, the mesh stop and memory
  SLICE_RESETS: 1;
  MESH_RESETS: 1;
  MEMORY_RESETS: 1;

  -- 0 leaves out the search for a way back to quiet, the slowest part of a run
  PROGRESS: 1;

type
  req_id: 0..REQUESTERS-1;
  class_t: 0..CLASSES-1;
  line_t: 0..LINES-1;
  way_id: 0..WAYS-1;
  fill_id: 0..FILL_ENTRIES-1;
  wb_id: 0..WB_ENTRIES-1;
  value_t: 0..VALUES-1;
  beat_t: 0..1;
  op_t: enum { Read, Write };

  link_t: record
    slice_level: boolean;
    peer_level: boolean;
    slice_sees: boolean;
    peer_sees: boolean;
  end;

  -- Mesh requesters, one transaction each
  mesh_phase: enum { MIdle, MHalf, MWait, MBeat1 };
  requester_t: record
    phase: mesh_phase;
    op: op_t;
    line: line_t;
    value: value_t;
  end;

  -- Requests inside the slice
  slice_phase: enum { SNone, SHalf, SWhole, SReplay, SAnswer };
  request_t: record
    phase: slice_phase;
    op: op_t;
    line: line_t;
    value: value_t;
    expect: value_t;
    old: boolean;
    behind: boolean;
    wake: boolean;
  end;

  way_state: enum { Invalid, Clean, Dirty, FillPending, Filled };
  way_t: record
    state: way_state;
    line: line_t;
    owner: class_t;
    value: value_t;
  end;

  fill_state: enum { FFree, FToSend, FSent, FFull };
  fill_t: record
    state: fill_state;
    line: line_t;
    way: way_id;
    got: array[beat_t] of boolean;
    value: value_t;
  end;

  wb_state: enum { WFree, WToSend, WHalf, WSent };
  wb_t: record
    state: wb_state;
    line: line_t;
    value: value_t;
  end;

  -- Memory
  rd_slot_t: record
    valid: boolean;
    entry: fill_id;
    line: line_t;
    value: value_t;
    sent: array[beat_t] of boolean;
  end;

  wr_phase: enum { MWEmpty, MWHalf, MWAck };
  wr_slot_t: record
    phase: wr_phase;
    entry: wb_id;
    line: line_t;
    value: value_t;
  end;

var
  mesh: link_t;
  memory: link_t;
  faults_off: boolean;

  requester: array[req_id] of requester_t;
  write_lock: boolean;
  lock_owner: req_id;
  req_credits: 0..REQ_FLITS;
  rsp_credits_at_mesh: 0..RSP_FLITS;

  request: array[req_id] of request_t;
  ingress: array[0..REQUESTERS-1] of req_id;
  ingress_count: 0..REQUESTERS;
  ingress_flits: 0..REQ_FLITS;
  replay: array[0..REPLAY_DEPTH-1] of req_id;
  replay_count: 0..REPLAY_DEPTH;
  answer_busy: boolean;
  answer_owner: req_id;
  answer_beat: beat_t;
  rsp_credits: 0..RSP_FLITS;
  owe_req_credits: boolean;

  ways: array[way_id] of way_t;
  counts: array[class_t] of 0..WAYS;
  fills: array[fill_id] of fill_t;
  wbs: array[wb_id] of wb_t;
  wb_busy: boolean;
  wb_sending: wb_id;
  rd_credits: 0..RD_SLOTS;
  wr_credits: 0..WR_FLITS;

  mem_data: array[line_t] of value_t;
  rd_slots: array[0..RD_SLOTS-1] of rd_slot_t;
  wr_slot: wr_slot_t;
  fill_credits: 0..FILL_FLITS;
  ack_credits: 0..ACK_FLITS;
  owe_mem_credits: boolean;
  mesh_owes_rsp_credits: boolean;
  memory_owes_credits: boolean;

  last_write: array[line_t] of value_t;

-- Link views

function slice_up(l: link_t): boolean;
begin
  return l.slice_level & l.slice_sees;
end;

function peer_up(l: link_t): boolean;
begin
  return l.peer_level & l.peer_sees;
end;

function class_of(r: req_id): class_t;
begin
  return r % CLASSES;
end;

-- Replay queue

procedure replay_push(r: req_id);
begin
  assert replay_count < REPLAY_DEPTH "replay queue overflow";
  replay[replay_count] := r;
  replay_count := replay_count + 1;
  request[r].phase := SReplay;
  request[r].wake := false;
end;

procedure replay_pop();
begin
  for i := 0 to REPLAY_DEPTH - 2 do
    if i + 1 < replay_count then
      replay[i] := replay[i + 1];
    end;
  end;
  replay_count := replay_count - 1;
  undefine replay[replay_count];
end;

procedure wake_all();
begin
  for i := 0 to REPLAY_DEPTH - 1 do
    if i < replay_count then
      request[replay[i]].wake := true;
    end;
  end;
end;

function queued_for(line: line_t): boolean;
begin
  for i := 0 to REPLAY_DEPTH - 1 do
    if i < replay_count then
      if request[replay[i]].line = line then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Ingress queue

procedure ingress_pop();
begin
  for i := 0 to REQUESTERS - 2 do
    if i + 1 < ingress_count then
      ingress[i] := ingress[i + 1];
    end;
  end;
  ingress_count := ingress_count - 1;
  undefine ingress[ingress_count];
end;

procedure ingress_remove(r: req_id);
var
  j: 0..REQUESTERS;
begin
  j := 0;
  for i := 0 to REQUESTERS - 1 do
    if i < ingress_count then
      if ingress[i] != r then
        ingress[j] := ingress[i];
        j := j + 1;
      end;
    end;
  end;
  for i := 0 to REQUESTERS - 1 do
    if i >= j then
      undefine ingress[i];
    end;
  end;
  ingress_count := j;
end;

procedure free_request_flits(r: req_id);
var
  flits: 0..2;
begin
  flits := (request[r].op = Write) ? 2 : 1;
  ingress_flits := ingress_flits - flits;
  if !request[r].old & slice_up(mesh) & !owe_req_credits & peer_up(mesh) then
    assert req_credits + flits <= REQ_FLITS "request credit overflow";
    req_credits := req_credits + flits;
  end;
end;

procedure clear_request(r: req_id);
begin
  request[r].phase := SNone;
  undefine request[r].op;
  undefine request[r].line;
  undefine request[r].value;
  undefine request[r].expect;
  request[r].old := false;
  request[r].behind := false;
  request[r].wake := false;
end;

function old_requests(): boolean;
begin
  for r: req_id do
    if request[r].phase != SNone & request[r].old then
      return true;
    end;
  end;
  return false;
end;

-- Performing a request

procedure perform(r: req_id);
begin
  assert !request[r].behind "same-line request overtook an older one";
  for o: req_id do
    if o != r & request[o].phase != SNone & request[o].phase != SAnswer then
      if request[o].line = request[r].line then
        request[o].behind := false;
      end;
    end;
  end;
  if request[r].old then
    clear_request(r);
  else
    request[r].phase := SAnswer;
    assert !answer_busy "response entry taken twice";
    answer_busy := true;
    answer_owner := r;
    answer_beat := 0;
  end;
end;

procedure hit(r: req_id; w: way_id);
var
  last: boolean;
begin
  cover "a hit moves a line to another class" ways[w].owner != class_of(r);
  cover "a retried request hits the line filled for it" ways[w].state = Filled;
  if ways[w].owner != class_of(r) then
    counts[ways[w].owner] := counts[ways[w].owner] - 1;
    counts[class_of(r)] := counts[class_of(r)] + 1;
    ways[w].owner := class_of(r);
  end;
  last := !queued_for(request[r].line);
  if request[r].op = Write then
    ways[w].value := request[r].value;
    if ways[w].state != Filled | last then
      ways[w].state := Dirty;
    end;
  else
    assert ways[w].value = request[r].expect "read returned data other than the last write";
    if ways[w].state = Filled & last then
      ways[w].state := Clean;
    end;
  end;
  perform(r);
end;

function wb_match(line: line_t): boolean;
begin
  for e: wb_id do
    if wbs[e].state != WFree & wbs[e].line = line then
      return true;
    end;
  end;
  return false;
end;

function find_way(line: line_t): 0..WAYS;
begin
  for w: way_id do
    if ways[w].state != Invalid & ways[w].line = line then
      return w;
    end;
  end;
  return WAYS;
end;

function free_fill(): 0..FILL_ENTRIES;
begin
  for e: fill_id do
    if fills[e].state = FFree then
      return e;
    end;
  end;
  return FILL_ENTRIES;
end;

function free_wb(): 0..WB_ENTRIES;
begin
  for e: wb_id do
    if wbs[e].state = WFree then
      return e;
    end;
  end;
  return WB_ENTRIES;
end;

-- Victim rule: the lowest invalid way, else any way that is not pending or waiting.
function may_be_victim(v: way_id): boolean;
begin
  for w: way_id do
    if ways[w].state = Invalid then
      return w = v;
    end;
  end;
  return ways[v].state != FillPending & ways[v].state != Filled;
end;

function no_victim(): boolean;
begin
  for w: way_id do
    if may_be_victim(w) then
      return false;
    end;
  end;
  return true;
end;

-- The outcome of a lookup, before any change: 0 hit, 1 wait, 2 miss
function outcome(r: req_id; fresh: boolean): 0..2;
var
  w: 0..WAYS;
begin
  if fresh & queued_for(request[r].line) then
    return 1;
  end;
  if wb_match(request[r].line) then
    return 1;
  end;
  w := find_way(request[r].line);
  if w < WAYS then
    if ways[w].state = FillPending then
      return 1;
    end;
    return 0;
  end;
  if no_victim() then
    return 1;
  end;
  return 2;
end;

-- A miss that may allocate victim v, or waits for a buffer entry
procedure miss(r: req_id; v: way_id);
var
  e: 0..WB_ENTRIES;
  f: 0..FILL_ENTRIES;
begin
  e := free_wb();
  f := free_fill();
  cover "a miss with a dirty victim waits for a writeback entry"
    LINES < 3 | (ways[v].state = Dirty & e = WB_ENTRIES);
  cover "a read miss waits for a fill entry" WAYS < 2 | (request[r].op = Read & f = FILL_ENTRIES);
  cover "a dirty victim is written back" LINES <= WAYS | (ways[v].state = Dirty & e < WB_ENTRIES);
  if (ways[v].state = Dirty & e = WB_ENTRIES) | (request[r].op = Read & f = FILL_ENTRIES) then
    replay_push(r);
  else
    if ways[v].state != Invalid then
      counts[ways[v].owner] := counts[ways[v].owner] - 1;
    end;
    if ways[v].state = Dirty then
      wbs[e].state := WToSend;
      wbs[e].line := ways[v].line;
      wbs[e].value := ways[v].value;
    end;
    counts[class_of(r)] := counts[class_of(r)] + 1;
    ways[v].line := request[r].line;
    ways[v].owner := class_of(r);
    if request[r].op = Write then
      ways[v].state := Dirty;
      ways[v].value := request[r].value;
      perform(r);
    else
      ways[v].state := FillPending;
      undefine ways[v].value;
      fills[f].state := FToSend;
      fills[f].line := request[r].line;
      fills[f].way := v;
      fills[f].got[0] := false;
      fills[f].got[1] := false;
      replay_push(r);
    end;
  end;
end;

procedure lookup(r: req_id; fresh: boolean; v: way_id);
var
  kind: 0..2;
begin
  kind := outcome(r, fresh);
  cover "a request waits for the writeback of its line"
    LINES <= WAYS | (kind = 1 & wb_match(request[r].line));
  cover "a request waits for the fill of its line"
    kind = 1 & find_way(request[r].line) < WAYS & !wb_match(request[r].line);
  cover "a miss waits because every way is pending or waiting"
    LINES <= WAYS | (kind = 1 & find_way(request[r].line) = WAYS & !wb_match(request[r].line) & no_victim());
  if kind = 0 then
    hit(r, find_way(request[r].line));
  elsif kind = 1 then
    replay_push(r);
  else
    miss(r, v);
  end;
end;

-- Resets and link changes

procedure clear_slice();
begin
  for r: req_id do
    clear_request(r);
  end;
  undefine ingress;
  ingress_count := 0;
  ingress_flits := 0;
  undefine replay;
  replay_count := 0;
  answer_busy := false;
  undefine answer_owner;
  undefine answer_beat;
  rsp_credits := 0;
  owe_req_credits := false;
  for w: way_id do
    ways[w].state := Invalid;
    undefine ways[w].line;
    undefine ways[w].owner;
    undefine ways[w].value;
  end;
  for c: class_t do
    counts[c] := 0;
  end;
  for e: fill_id do
    fills[e].state := FFree;
    undefine fills[e].line;
    undefine fills[e].way;
    undefine fills[e].got;
    undefine fills[e].value;
  end;
  for e: wb_id do
    wbs[e].state := WFree;
    undefine wbs[e].line;
    undefine wbs[e].value;
  end;
  wb_busy := false;
  undefine wb_sending;
  rd_credits := 0;
  wr_credits := 0;
  owe_mem_credits := false;
end;

-- The slice sees the mesh link fall.
procedure slice_mesh_down();
begin
  for r: req_id do
    if request[r].phase = SHalf then
      ingress_flits := ingress_flits - 1;
      ingress_remove(r);
      clear_request(r);
    elsif request[r].phase != SNone then
      request[r].old := true;
    end;
  end;
  if answer_busy then
    clear_request(answer_owner);
    answer_busy := false;
    undefine answer_owner;
    undefine answer_beat;
  end;
  rsp_credits := 0;
  owe_req_credits := false;
end;

procedure slice_mesh_rise();
begin
  owe_req_credits := true;
end;

-- The mesh stop sees the link fall: its requesters give up their transactions.
procedure peer_mesh_down();
begin
  for r: req_id do
    requester[r].phase := MIdle;
    undefine requester[r].op;
    undefine requester[r].line;
    undefine requester[r].value;
  end;
  write_lock := false;
  undefine lock_owner;
  req_credits := 0;
  rsp_credits_at_mesh := 0;
  mesh_owes_rsp_credits := false;
end;

procedure peer_mesh_rise();
begin
  mesh_owes_rsp_credits := true;
end;

-- The slice sees the memory link fall: entries are sent again later.
procedure slice_mem_down();
begin
  for e: fill_id do
    if fills[e].state = FSent then
      fills[e].state := FToSend;
      fills[e].got[0] := false;
      fills[e].got[1] := false;
      undefine fills[e].value;
    end;
  end;
  for e: wb_id do
    if wbs[e].state = WHalf | wbs[e].state = WSent then
      wbs[e].state := WToSend;
    end;
  end;
  wb_busy := false;
  undefine wb_sending;
  rd_credits := 0;
  wr_credits := 0;
  owe_mem_credits := false;
end;

procedure slice_mem_rise();
begin
  owe_mem_credits := true;
end;

-- Memory sees the link fall: commands it holds are carried out or dropped, never answered.
procedure peer_mem_down();
begin
  for i := 0 to RD_SLOTS - 1 do
    rd_slots[i].valid := false;
    undefine rd_slots[i].entry;
    undefine rd_slots[i].line;
    undefine rd_slots[i].value;
    undefine rd_slots[i].sent;
  end;
  wr_slot.phase := MWEmpty;
  undefine wr_slot.entry;
  undefine wr_slot.line;
  undefine wr_slot.value;
  fill_credits := 0;
  ack_credits := 0;
  memory_owes_credits := false;
end;

procedure peer_mem_rise();
begin
  memory_owes_credits := true;
end;

-- Level changes: each end's view moves only through these.
procedure set_slice_sees_mesh(level: boolean);
var
  was: boolean;
begin
  was := slice_up(mesh);
  mesh.slice_sees := level;
  if was & !slice_up(mesh) then
    slice_mesh_down();
  elsif !was & slice_up(mesh) then
    slice_mesh_rise();
  end;
end;

procedure set_peer_sees_mesh(level: boolean);
var
  was: boolean;
begin
  was := peer_up(mesh);
  mesh.peer_sees := level;
  if was & !peer_up(mesh) then
    peer_mesh_down();
  elsif !was & peer_up(mesh) then
    peer_mesh_rise();
  end;
end;

procedure set_mesh_peer_level(level: boolean);
var
  was: boolean;
begin
  was := peer_up(mesh);
  mesh.peer_level := level;
  if was & !peer_up(mesh) then
    peer_mesh_down();
  elsif !was & peer_up(mesh) then
    peer_mesh_rise();
  end;
end;

procedure set_slice_sees_mem(level: boolean);
var
  was: boolean;
begin
  was := slice_up(memory);
  memory.slice_sees := level;
  if was & !slice_up(memory) then
    slice_mem_down();
  elsif !was & slice_up(memory) then
    slice_mem_rise();
  end;
end;

procedure set_peer_sees_mem(level: boolean);
var
  was: boolean;
begin
  was := peer_up(memory);
  memory.peer_sees := level;
  if was & !peer_up(memory) then
    peer_mem_down();
  elsif !was & peer_up(memory) then
    peer_mem_rise();
  end;
end;

procedure set_mem_peer_level(level: boolean);
var
  was: boolean;
begin
  was := peer_up(memory);
  memory.peer_level := level;
  if was & !peer_up(memory) then
    peer_mem_down();
  elsif !was & peer_up(memory) then
    peer_mem_rise();
  end;
end;

-- Start

startstate
begin
  mesh.slice_level := true;
  mesh.peer_level := true;
  mesh.slice_sees := true;
  mesh.peer_sees := true;
  memory := mesh;
  faults_off := false;
  for r: req_id do
    requester[r].phase := MIdle;
    undefine requester[r].op;
    undefine requester[r].line;
    undefine requester[r].value;
  end;
  write_lock := false;
  undefine lock_owner;
  req_credits := REQ_FLITS;
  rsp_credits_at_mesh := 0;
  clear_slice();
  rsp_credits := RSP_FLITS;
  rd_credits := RD_SLOTS;
  wr_credits := WR_FLITS;
  for l: line_t do
    mem_data[l] := 0;
    last_write[l] := 0;
  end;
  for i := 0 to RD_SLOTS - 1 do
    rd_slots[i].valid := false;
    undefine rd_slots[i].entry;
    undefine rd_slots[i].line;
    undefine rd_slots[i].value;
    undefine rd_slots[i].sent;
  end;
  wr_slot.phase := MWEmpty;
  undefine wr_slot.entry;
  undefine wr_slot.line;
  undefine wr_slot.value;
  fill_credits := FILL_FLITS;
  ack_credits := ACK_FLITS;
  mesh_owes_rsp_credits := false;
  memory_owes_credits := false;
end;

-- Mesh requesters

ruleset r: req_id; l: line_t do
  rule "mesh read"
    requester[r].phase = MIdle & peer_up(mesh) & req_credits > 0 & !write_lock
  ==>
  begin
    requester[r].phase := MWait;
    requester[r].op := Read;
    requester[r].line := l;
    req_credits := req_credits - 1;
    if slice_up(mesh) then
      assert ingress_flits < REQ_FLITS "request buffer overflow";
      assert request[r].phase = SNone "transaction ID reused before its response";
      ingress_flits := ingress_flits + 1;
      request[r].phase := SWhole;
      request[r].op := Read;
      request[r].line := l;
      request[r].expect := last_write[l];
      request[r].old := false;
      request[r].behind := false;
      for o: req_id do
        if o != r & request[o].phase != SNone & request[o].phase != SAnswer then
          if request[o].line = l then
            request[r].behind := true;
          end;
        end;
      end;
      ingress[ingress_count] := r;
      ingress_count := ingress_count + 1;
    end;
  end;
end;

ruleset r: req_id; l: line_t; d: value_t do
  rule "mesh write beat 0"
    requester[r].phase = MIdle & peer_up(mesh) & req_credits > 0 & !write_lock
  ==>
  begin
    requester[r].phase := MHalf;
    requester[r].op := Write;
    requester[r].line := l;
    requester[r].value := d;
    write_lock := true;
    lock_owner := r;
    req_credits := req_credits - 1;
    if slice_up(mesh) then
      assert ingress_flits < REQ_FLITS "request buffer overflow";
      assert request[r].phase = SNone "transaction ID reused before its response";
      ingress_flits := ingress_flits + 1;
      request[r].phase := SHalf;
      request[r].op := Write;
      request[r].line := l;
      request[r].value := d;
      request[r].old := false;
      request[r].behind := false;
      ingress[ingress_count] := r;
      ingress_count := ingress_count + 1;
    end;
  end;
end;

ruleset r: req_id do
  rule "mesh write beat 1"
    requester[r].phase = MHalf & peer_up(mesh) & req_credits > 0
  ==>
  begin
    requester[r].phase := MWait;
    write_lock := false;
    undefine lock_owner;
    req_credits := req_credits - 1;
    if slice_up(mesh) then
      assert request[r].phase = SHalf "write beat 1 without its beat 0";
      assert ingress_flits < REQ_FLITS "request buffer overflow";
      ingress_flits := ingress_flits + 1;
      request[r].phase := SWhole;
      last_write[request[r].line] := request[r].value;
      for o: req_id do
        if o != r & request[o].phase != SNone & request[o].phase != SAnswer then
          if request[o].line = request[r].line then
            request[r].behind := true;
          end;
        end;
      end;
    end;
  end;
end;

-- Slice: lookups
-- Unless SAME_LINE_TO_REPLAY is 1, a new request whose line has a queued request stays
-- at the head of the request buffer until that one has left the replay queue.

ruleset v: way_id do
  rule "lookup new request"
    ingress_count > 0 & request[ingress[0]].phase = SWhole
    & replay_count < REPLAY_DEPTH & !answer_busy
    & (SAME_LINE_TO_REPLAY = 1 | !queued_for(request[ingress[0]].line))
    & (v = 0 | outcome(ingress[0], true) = 2)
    & (outcome(ingress[0], true) != 2 | may_be_victim(v))
  ==>
  var
    r: req_id;
  begin
    r := ingress[0];
    ingress_pop();
    free_request_flits(r);
    lookup(r, true, v);
  end;

  rule "retry replay head"
    replay_count > 0 & request[replay[0]].wake & !answer_busy
    & (v = 0 | outcome(replay[0], false) = 2)
    & (outcome(replay[0], false) != 2 | may_be_victim(v))
  ==>
  var
    r: req_id;
  begin
    r := replay[0];
    replay_pop();
    lookup(r, false, v);
    if request[r].phase != SReplay & WAKE_ONLY_ON_BUFFERS = 0 then
      wake_all();
    end;
  end;
end;

ruleset e: fill_id do
  rule "fill complete"
    fills[e].state = FFull
  ==>
  var
    w: way_id;
  begin
    w := fills[e].way;
    assert ways[w].state = FillPending & ways[w].line = fills[e].line "fill for a way that is not pending";
    ways[w].state := Filled;
    ways[w].value := fills[e].value;
    fills[e].state := FFree;
    undefine fills[e].line;
    undefine fills[e].way;
    undefine fills[e].got;
    undefine fills[e].value;
    wake_all();
  end;
end;

-- Slice: responses

rule "send response beat"
  answer_busy & slice_up(mesh) & rsp_credits > 0
==>
var
  r: req_id;
  finished: boolean;
begin
  r := answer_owner;
  rsp_credits := rsp_credits - 1;
  finished := request[r].op = Write | answer_beat = 1;
  if peer_up(mesh) then
    assert rsp_credits_at_mesh < RSP_FLITS "response buffer overflow";
    rsp_credits_at_mesh := rsp_credits_at_mesh + 1;
    if request[r].op = Write then
      assert requester[r].phase = MWait & requester[r].op = Write "unexpected write completion";
      requester[r].phase := MIdle;
    elsif answer_beat = 0 then
      assert requester[r].phase = MWait & requester[r].op = Read "unexpected read data beat 0";
      requester[r].phase := MBeat1;
    else
      assert requester[r].phase = MBeat1 "unexpected read data beat 1";
      requester[r].phase := MIdle;
    end;
    if requester[r].phase = MIdle then
      undefine requester[r].op;
      undefine requester[r].line;
      undefine requester[r].value;
    end;
  end;
  if finished then
    answer_busy := false;
    undefine answer_owner;
    undefine answer_beat;
    clear_request(r);
  else
    answer_beat := 1;
  end;
end;

rule "mesh returns response credit"
  rsp_credits_at_mesh > 0 & peer_up(mesh)
==>
begin
  rsp_credits_at_mesh := rsp_credits_at_mesh - 1;
  if slice_up(mesh) then
    assert rsp_credits < RSP_FLITS "response credit overflow";
    rsp_credits := rsp_credits + 1;
  end;
end;

-- The whole count goes back after a rise. Unless CREDITS_AT_RISE is 1, an end waits
-- until the other end has seen the link up, so that no credit reaches an end that
-- still ignores them.

rule "slice returns request credits after a link rise"
  owe_req_credits & slice_up(mesh) & !old_requests()
  & (CREDITS_AT_RISE = 1 | peer_up(mesh))
==>
begin
  owe_req_credits := false;
  assert ingress_flits = 0 "request buffers held across a link rise";
  if peer_up(mesh) then
    req_credits := REQ_FLITS;
  end;
end;

-- Slice: memory commands and writebacks

ruleset e: fill_id do
  rule "send read command"
    fills[e].state = FToSend & slice_up(memory) & rd_credits > 0
  ==>
  var
    placed: boolean;
  begin
    rd_credits := rd_credits - 1;
    fills[e].state := FSent;
    if peer_up(memory) then
      placed := false;
      for i := 0 to RD_SLOTS - 1 do
        if !placed & !rd_slots[i].valid then
          placed := true;
          rd_slots[i].valid := true;
          rd_slots[i].entry := e;
          rd_slots[i].line := fills[e].line;
          rd_slots[i].value := mem_data[fills[e].line];
          rd_slots[i].sent[0] := false;
          rd_slots[i].sent[1] := false;
        end;
      end;
      assert placed "read command buffer overflow";
    end;
  end;
end;

ruleset e: wb_id do
  rule "send writeback beat 0"
    wbs[e].state = WToSend & !wb_busy & slice_up(memory) & wr_credits > 0
  ==>
  begin
    wr_credits := wr_credits - 1;
    wbs[e].state := WHalf;
    wb_busy := true;
    wb_sending := e;
    if peer_up(memory) then
      assert wr_slot.phase = MWEmpty "write buffer overflow";
      wr_slot.phase := MWHalf;
      wr_slot.entry := e;
      wr_slot.line := wbs[e].line;
      wr_slot.value := wbs[e].value;
    end;
  end;

  rule "send writeback beat 1"
    wbs[e].state = WHalf & slice_up(memory) & wr_credits > 0
  ==>
  begin
    wr_credits := wr_credits - 1;
    wbs[e].state := WSent;
    wb_busy := false;
    undefine wb_sending;
    if peer_up(memory) then
      if wr_slot.phase = MWHalf then
        assert wr_slot.entry = e "write beats of two entries interleaved";
        mem_data[wr_slot.line] := wr_slot.value;
        wr_slot.phase := MWAck;
      end;
    end;
  end;
end;

-- Memory

ruleset i: 0..RD_SLOTS-1; b: beat_t do
  rule "memory sends fill beat"
    rd_slots[i].valid & !rd_slots[i].sent[b] & peer_up(memory) & fill_credits > 0
  ==>
  var
    e: fill_id;
  begin
    fill_credits := fill_credits - 1;
    rd_slots[i].sent[b] := true;
    e := rd_slots[i].entry;
    if slice_up(memory) then
      assert fills[e].state = FSent & !fills[e].got[b] "unexpected fill beat";
      assert fills[e].line = rd_slots[i].line "fill for another line";
      fills[e].got[b] := true;
      fills[e].value := rd_slots[i].value;
      if fills[e].got[0] & fills[e].got[1] then
        fills[e].state := FFull;
      end;
      if peer_up(memory) then
        assert fill_credits < FILL_FLITS "fill credit overflow";
        fill_credits := fill_credits + 1;
      end;
    end;
    if rd_slots[i].sent[0] & rd_slots[i].sent[1] then
      rd_slots[i].valid := false;
      undefine rd_slots[i].entry;
      undefine rd_slots[i].line;
      undefine rd_slots[i].value;
      undefine rd_slots[i].sent;
      if slice_up(memory) then
        assert rd_credits < RD_SLOTS "read command credit overflow";
        rd_credits := rd_credits + 1;
      end;
    end;
  end;
end;

rule "memory sends acknowledge"
  wr_slot.phase = MWAck & peer_up(memory) & ack_credits > 0
==>
var
  e: wb_id;
begin
  ack_credits := ack_credits - 1;
  e := wr_slot.entry;
  if slice_up(memory) then
    assert wbs[e].state = WSent "unexpected acknowledge";
    wbs[e].state := WFree;
    undefine wbs[e].line;
    undefine wbs[e].value;
    wake_all();
    if peer_up(memory) then
      assert ack_credits < ACK_FLITS "acknowledge credit overflow";
      ack_credits := ack_credits + 1;
    end;
  end;
  wr_slot.phase := MWEmpty;
  undefine wr_slot.entry;
  undefine wr_slot.line;
  undefine wr_slot.value;
  if slice_up(memory) then
    assert wr_credits + 2 <= WR_FLITS "write credit overflow";
    wr_credits := wr_credits + 2;
  end;
end;

rule "slice returns fill and acknowledge credits after a link rise"
  owe_mem_credits & slice_up(memory)
  & (CREDITS_AT_RISE = 1 | peer_up(memory))
==>
begin
  owe_mem_credits := false;
  if peer_up(memory) then
    fill_credits := FILL_FLITS;
    ack_credits := ACK_FLITS;
  end;
end;

rule "mesh stop returns response credits after a link rise"
  mesh_owes_rsp_credits & peer_up(mesh)
  & (CREDITS_AT_RISE = 1 | slice_up(mesh))
==>
begin
  mesh_owes_rsp_credits := false;
  if slice_up(mesh) then
    rsp_credits := RSP_FLITS;
  end;
end;

rule "memory returns command and write credits after a link rise"
  memory_owes_credits & peer_up(memory)
  & (CREDITS_AT_RISE = 1 | slice_up(memory))
==>
begin
  memory_owes_credits := false;
  if slice_up(memory) then
    rd_credits := RD_SLOTS;
    wr_credits := WR_FLITS;
  end;
end;

-- Faults: resets of either end, and the ends noticing each other's level

rule "stop faults"
  !faults_off
==>
begin
  faults_off := true;
end;

rule "slice core reset"
  SLICE_RESETS = 1 & !faults_off & mesh.slice_level & memory.slice_level
==>
begin
  clear_slice();
  mesh.slice_level := false;
  memory.slice_level := false;
  for l: line_t do
    last_write[l] := mem_data[l];
  end;
end;

rule "slice walk finished"
  !mesh.slice_level & !memory.slice_level & !mesh.peer_sees & !memory.peer_sees
==>
begin
  mesh.slice_level := true;
  memory.slice_level := true;
  if mesh.slice_sees then
    slice_mesh_rise();
  end;
  if memory.slice_sees then
    slice_mem_rise();
  end;
end;

rule "mesh stop reset"
  MESH_RESETS = 1 & !faults_off & mesh.peer_level
==>
begin
  set_mesh_peer_level(false);
end;

rule "mesh stop up"
  !mesh.peer_level & (SHORT_PEER_DOWN = 1 | !mesh.slice_sees)
==>
begin
  set_mesh_peer_level(true);
end;

rule "memory reset"
  MEMORY_RESETS = 1 & !faults_off & memory.peer_level
==>
begin
  set_mem_peer_level(false);
end;

rule "memory up"
  !memory.peer_level & (SHORT_PEER_DOWN = 1 | !memory.slice_sees)
==>
begin
  set_mem_peer_level(true);
end;

rule "slice sees mesh stop level"
  mesh.slice_sees != mesh.peer_level
==>
begin
  set_slice_sees_mesh(mesh.peer_level);
end;

rule "mesh stop sees slice level"
  mesh.peer_sees != mesh.slice_level
==>
begin
  set_peer_sees_mesh(mesh.slice_level);
end;

rule "slice sees memory level"
  memory.slice_sees != memory.peer_level
==>
begin
  set_slice_sees_mem(memory.peer_level);
end;

rule "memory sees slice level"
  memory.peer_sees != memory.slice_level
==>
begin
  set_peer_sees_mem(memory.slice_level);
end;

-- Properties

function owned_by(c: class_t): 0..WAYS;
var
  n: 0..WAYS;
begin
  n := 0;
  for w: way_id do
    if ways[w].state != Invalid & ways[w].owner = c then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "class counts match the tags"
  forall c: class_t do
    counts[c] = owned_by(c)
  end;

invariant "one tag per line"
  forall w: way_id do forall x: way_id do
    (w = x | ways[w].state = Invalid | ways[x].state = Invalid | ways[w].line != ways[x].line)
  end end;

invariant "writeback in flight means the line is not cached"
  forall e: wb_id do
    wbs[e].state = WFree | find_way(wbs[e].line) = WAYS
  end;

function quiet(): boolean;
begin
  return slice_up(mesh) & peer_up(mesh) & slice_up(memory) & peer_up(memory)
    & (forall r: req_id do requester[r].phase = MIdle & request[r].phase = SNone end)
    & (forall e: fill_id do fills[e].state = FFree end)
    & (forall e: wb_id do wbs[e].state = WFree end)
    & req_credits = REQ_FLITS & rsp_credits = RSP_FLITS
    & rd_credits = RD_SLOTS & wr_credits = WR_FLITS
    & fill_credits = FILL_FLITS & ack_credits = ACK_FLITS;
end;

cover "a new request waits at the head behind a queued request of its line"
  SAME_LINE_TO_REPLAY = 1
  | (ingress_count > 0 & request[ingress[0]].phase = SWhole & queued_for(request[ingress[0]].line));

cover "a request accepted before the mesh link fell is still carried out"
  MESH_RESETS = 0 | (exists r: req_id do request[r].phase != SNone & request[r].old end);

cover "a read command waits for the memory link to be sent again"
  MEMORY_RESETS = 0
  | (memory.slice_level & !memory.slice_sees & (exists e: fill_id do fills[e].state = FToSend end));

cover "a writeback waits for the memory link to be sent again"
  MEMORY_RESETS = 0
  | (memory.slice_level & !memory.slice_sees & (exists e: wb_id do wbs[e].state = WToSend end));

cover "the slice is reset with lines in the cache"
  SLICE_RESETS = 0 | (!mesh.slice_level & !mesh.peer_sees);

liveness "every transaction ends and every credit comes home once faults stop"
  PROGRESS = 0 | (faults_off & quiet());
