-- The bank's tag pipeline, one clock edge a step, for one set of two ways

const
  LINES: 3;
  REQUESTS: 3;
  FILL_ENTRIES: 1;
  FILL_REGISTERS: 2;
  WB_ENTRIES: 1;
  BUFFER_DEPTH: 2;
  REPLAY_DEPTH: 2;

  -- Edge after issue at which a dirty victim's address enters the writeback table
  WB_RECORD_EDGE: 2;

  -- Variants of the rules: 1 takes the rule as written, 0 the proposed one
  SAME_LINE_TO_REPLAY: 0;
  PUSH_MISSES_EVENT: 0;
  WAKE_ON_ANY_CHANGE: 0;

  -- 1 tries only the head of the replay queue, as the model did before design review R3-3
  HEAD_ONLY: 0;

  -- 0 lets a run go past an order violation to the data loss behind it
  CHECK_ORDER: 1;

type
  req_id: 0..REQUESTS-1;
  req_count: 0..REQUESTS;
  line_t: 0..LINES-1;
  way_id: 0..1;
  fill_id: 0..FILL_ENTRIES-1;
  register_id: 0..FILL_REGISTERS-1;
  wb_id: 0..WB_ENTRIES-1;
  age_t: 0..3;
  op_t: enum { Read, Write };
  wait_kind: enum { WAny, WOwnFill, WFillEntry, WWriteback };

  tag_state: enum { Invalid, Clean, Dirty, FillPending, Filled };
  entry_t: record
    state: tag_state;
    line: line_t;
  end;
  row_t: record
    ways: array[way_id] of entry_t;
    plru: way_id;
  end;

  req_place: enum { RNone, RBuffer, RPipe, RQueue, RDone };
  request_t: record
    place: req_place;
    op: op_t;
    line: line_t;
    wake: boolean;
    waited_fill: boolean;
    kind: wait_kind;
    own_fill: fill_id;
  end;

  slot_kind: enum { OFill, OReplay, ONew };
  slot_t: record
    valid: boolean;
    kind: slot_kind;
    req: req_id;
    fill: fill_id;
    fill_line: line_t;
    fill_way: way_id;
    row: row_t;
    victim_wb: boolean;
    wb: wb_id;
    writes_data: boolean;
  end;

  fill_state: enum { FFree, FWait, FArrived, FPull, FReady };
  fill_t: record
    state: fill_state;
    line: line_t;
    way: way_id;
    register: register_id;
  end;

  wb_state: enum { WFree, WEvict, WSend0, WSend1, WWaitAck };
  wb_t: record
    state: wb_state;
    line: line_t;
    visible: boolean;
    ack_in: boolean;
  end;

  write_reg_state: enum { WREmpty, WRPull, WRFull };
  pull_kind: enum { PIdle, PFill, PWrite };

var
  tag_row: row_t;
  arch_row: row_t;
  pipe: array[age_t] of slot_t;

  request: array[req_id] of request_t;
  arrived: req_count;
  arrival_this_cycle: boolean;
  buffer: array[0..BUFFER_DEPTH-1] of req_id;
  buffer_count: 0..BUFFER_DEPTH;
  replay: array[0..REPLAY_DEPTH-1] of req_id;
  replay_count: 0..REPLAY_DEPTH;

  fills: array[fill_id] of fill_t;
  wbs: array[wb_id] of wb_t;
  evict_busy: boolean;
  write_reg: write_reg_state;
  write_owner: req_id;
  pull: pull_kind;
  pull_fill: fill_id;
  pull_done: boolean;

  memory_stale: array[line_t] of boolean;

-- Pseudo-LRU of two ways: the bit names the next victim.

function choose_victim(row: row_t): 0..2;
var
  free0: boolean;
  free1: boolean;
begin
  for w: way_id do
    if row.ways[w].state = Invalid then
      return w;
    end;
  end;
  free0 := row.ways[0].state = Clean | row.ways[0].state = Dirty;
  free1 := row.ways[1].state = Clean | row.ways[1].state = Dirty;
  if free0 & free1 then
    return row.plru;
  elsif free0 then
    return 0;
  elsif free1 then
    return 1;
  end;
  return 2;
end;

function find_way(row: row_t; line: line_t): 0..2;
begin
  for w: way_id do
    if row.ways[w].state != Invalid then
      if row.ways[w].line = line then
        return w;
      end;
    end;
  end;
  return 2;
end;

-- Another entry of the replay queue holds a request to r's line
function queued_for(r: req_id): boolean;
begin
  for i := 0 to REPLAY_DEPTH - 1 do
    if i < replay_count then
      if replay[i] != r & request[replay[i]].line = request[r].line then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Queue position of r, which is in the queue
function replay_index(r: req_id): 0..REPLAY_DEPTH-1;
begin
  for i := 0 to REPLAY_DEPTH - 1 do
    if i < replay_count then
      if replay[i] = r then
        return i;
      end;
    end;
  end;
  error "request is not in the replay queue";
end;

-- The oldest armed entry that is not being tried
function oldest_armed(): 0..REPLAY_DEPTH;
begin
  for i := 0 to REPLAY_DEPTH - 1 do
    if i < replay_count then
      if (HEAD_ONLY = 0 | i = 0) & request[replay[i]].place = RQueue & request[replay[i]].wake then
        return i;
      end;
    end;
  end;
  return REPLAY_DEPTH;
end;

function wb_match(line: line_t): boolean;
begin
  for e: wb_id do
    if wbs[e].state != WFree & wbs[e].visible then
      if wbs[e].line = line then
        return true;
      end;
    end;
  end;
  return false;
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

-- Register 0 issues first
function ready_fill(): 0..FILL_ENTRIES;
var
  found: 0..FILL_ENTRIES;
begin
  found := FILL_ENTRIES;
  for e: fill_id do
    if fills[e].state = FReady then
      if found = FILL_ENTRIES | fills[e].register < fills[found].register then
        found := e;
      end;
    end;
  end;
  return found;
end;

function arrived_fill(): 0..FILL_ENTRIES;
begin
  for e: fill_id do
    if fills[e].state = FArrived then
      return e;
    end;
  end;
  return FILL_ENTRIES;
end;

-- A fill line register can be pulled again once its op has issued
function holds_line(g: register_id): boolean;
begin
  return exists e: fill_id do
    (fills[e].state = FPull | fills[e].state = FReady) & fills[e].register = g
  end;
end;

function open_register(): 0..FILL_REGISTERS;
begin
  for g: register_id do
    if !holds_line(g) then
      return g;
    end;
  end;
  return FILL_REGISTERS;
end;

function ready_count(): 0..FILL_ENTRIES;
var
  n: 0..FILL_ENTRIES;
begin
  n := 0;
  for e: fill_id do
    if fills[e].state = FReady then
      n := n + 1;
    end;
  end;
  return n;
end;

function buffer_head_write(): boolean;
begin
  return buffer_count > 0 & request[buffer[0]].op = Write;
end;

-- Ordering: request ids are arrival order.
procedure check_order(r: req_id);
begin
  for o: req_id do
    if o < r & request[o].place != RNone & request[o].place != RDone then
      assert CHECK_ORDER = 0 | request[o].line != request[r].line "same-line request overtook an older one";
    end;
  end;
end;

procedure clear_slot(a: age_t);
begin
  pipe[a].valid := false;
  undefine pipe[a].kind;
  undefine pipe[a].req;
  undefine pipe[a].fill;
  undefine pipe[a].fill_line;
  undefine pipe[a].fill_way;
  undefine pipe[a].row;
  pipe[a].victim_wb := false;
  undefine pipe[a].wb;
  pipe[a].writes_data := false;
end;

procedure touch(var row: row_t; w: way_id);
begin
  row.plru := (w = 0) ? 1 : 0;
end;

-- Compare stage: the op issued at the last edge registers its result at this edge.
-- Returns whether the op went to the replay queue.
procedure compare(var waits: boolean; var performed: boolean; var filled: boolean; var kind: wait_kind);
var
  row: row_t;
  r: req_id;
  w: 0..2;
  v: 0..2;
  e: 0..WB_ENTRIES;
  f: 0..FILL_ENTRIES;
  last: boolean;
begin
  waits := false;
  performed := false;
  filled := false;
  kind := WAny;
  if pipe[2].valid then
    row := pipe[2].row;
  else
    row := pipe[0].row;
  end;
  assert row = arch_row "compare saw a stale tag row";
  cover "compare takes the bypassed row" pipe[2].valid;

  if pipe[0].kind = OFill then
    w := pipe[0].fill_way;
    assert row.ways[w].state = FillPending & row.ways[w].line = pipe[0].fill_line "fill for a way that is not pending";
    row.ways[w].state := Filled;
    filled := true;
  else
    r := pipe[0].req;
    w := find_way(row, request[r].line);
    if pipe[0].kind = ONew & SAME_LINE_TO_REPLAY = 1 & queued_for(r) then
      waits := true;
    elsif wb_match(request[r].line) then
      cover "a lookup meets the writeback entry taken two edges before"
        pipe[2].valid & pipe[2].victim_wb;
      waits := true;
    elsif w < 2 then
      if row.ways[w].state = FillPending then
        -- Only a request in the queue can meet its line pending, and the miss that
        -- took the fill sleeps until the fill is written.
        assert SAME_LINE_TO_REPLAY = 1 "a miss was retried before its fill was written";
        waits := true;
        request[r].waited_fill := true;
      else
        cover "a retried request hits the line filled for it" row.ways[w].state = Filled;
        touch(row, w);
        last := !queued_for(r);
        if request[r].op = Write then
          memory_stale[request[r].line] := true;
          if row.ways[w].state != Filled | last then
            row.ways[w].state := Dirty;
          end;
        elsif row.ways[w].state = Filled & last then
          row.ways[w].state := Clean;
        end;
        performed := true;
      end;
    else
      assert !(pipe[0].kind = OReplay & request[r].waited_fill) "filled line lost before its waiter replayed";
      v := choose_victim(row);
      e := free_wb();
      f := free_fill();
      cover "a miss waits because every way is pending or waiting" FILL_ENTRIES < 2 | v = 2;
      cover "a miss with a dirty victim waits for the evict register"
        LINES < 4 | (v < 2 & row.ways[v].state = Dirty & (e = WB_ENTRIES | evict_busy));
      cover "a read miss waits for a fill entry"
        FILL_ENTRIES >= 2 | (v < 2 & row.ways[v].state != Dirty & request[r].op = Read & f = FILL_ENTRIES);
      if v = 2 then
        waits := true;
      elsif request[r].op = Read & f = FILL_ENTRIES then
        waits := true;
        kind := WFillEntry;
      elsif row.ways[v].state = Dirty & (e = WB_ENTRIES | evict_busy) then
        waits := true;
        kind := WWriteback;
      else
        if row.ways[v].state = Dirty then
          wbs[e].state := WEvict;
          wbs[e].line := row.ways[v].line;
          wbs[e].visible := WB_RECORD_EDGE <= 1;
          wbs[e].ack_in := false;
          evict_busy := true;
          pipe[0].victim_wb := true;
          pipe[0].wb := e;
        else
          assert row.ways[v].state = Invalid | !memory_stale[row.ways[v].line] "written line dropped without a writeback";
        end;
        row.ways[v].line := request[r].line;
        touch(row, v);
        if request[r].op = Write then
          row.ways[v].state := Dirty;
          memory_stale[request[r].line] := true;
          performed := true;
        else
          assert !memory_stale[request[r].line] "line fetched while memory holds stale data";
          row.ways[v].state := FillPending;
          fills[f].state := FWait;
          fills[f].line := request[r].line;
          fills[f].way := v;
          request[r].waited_fill := true;
          request[r].own_fill := f;
          waits := true;
          kind := WOwnFill;
        end;
      end;
    end;
    if performed then
      check_order(r);
      request[r].place := RDone;
      request[r].wake := false;
      request[r].waited_fill := false;
      request[r].kind := WAny;
      undefine request[r].own_fill;
    end;
  end;
  pipe[0].row := row;
  arch_row := row;
end;

-- A new op joins the tail, and a retried one keeps its place and so its age.
procedure push_replay(r: req_id; kind: wait_kind; woken: boolean; retried: boolean);
begin
  if !retried then
    assert replay_count < REPLAY_DEPTH "replay queue overflow";
    replay[replay_count] := r;
    replay_count := replay_count + 1;
  end;
  request[r].place := RQueue;
  request[r].wake := woken;
  request[r].kind := kind;
  if kind != WOwnFill then
    undefine request[r].own_fill;
  end;
end;

procedure leave_replay(r: req_id);
var
  at: 0..REPLAY_DEPTH-1;
begin
  at := replay_index(r);
  for i := 0 to REPLAY_DEPTH - 2 do
    if i >= at & i + 1 < replay_count then
      replay[i] := replay[i + 1];
    end;
  end;
  replay_count := replay_count - 1;
  undefine replay[replay_count];
end;

procedure pop_buffer();
begin
  for i := 0 to BUFFER_DEPTH - 2 do
    if i + 1 < buffer_count then
      buffer[i] := buffer[i + 1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

-- Each queued op is woken by the kind of change it waits for
procedure wake(any_change: boolean; released: boolean; released_fill: fill_id; freed: boolean;
               writeback_change: boolean);
var
  q: req_id;
begin
  for i := 0 to REPLAY_DEPTH - 1 do
    if i < replay_count & request[replay[i]].place = RQueue then
      q := replay[i];
      if WAKE_ON_ANY_CHANGE = 1 & any_change then
        request[q].wake := true;
      end;
      switch request[q].kind
      case WAny:
        if any_change then
          request[q].wake := true;
        end;
      case WOwnFill:
        if released & request[q].own_fill = released_fill then
          request[q].wake := true;
        end;
      case WFillEntry:
        if freed then
          request[q].wake := true;
        end;
      case WWriteback:
        if writeback_change then
          request[q].wake := true;
        end;
      end;
    end;
  end;
end;

function idle(): boolean;
begin
  return arrived = REQUESTS
    & (forall r: req_id do request[r].place = RDone end)
    & (forall a: age_t do !pipe[a].valid end)
    & (forall e: fill_id do fills[e].state = FFree end)
    & (forall e: wb_id do wbs[e].state = WFree end);
end;

-- Way 1 holds a line only if way 0 does, and never the same one.
procedure start(s0: 0..2; l0: line_t; s1_in: 0..2; l1: line_t);
var
  s1: 0..2;
begin
  s1 := s1_in;
  if s0 = 0 | l0 = l1 then
    s1 := 0;
  end;
  for l: line_t do
    memory_stale[l] := false;
  end;
  tag_row.plru := 0;
  tag_row.ways[0].state := (s0 = 0) ? Invalid : ((s0 = 1) ? Clean : Dirty);
  tag_row.ways[1].state := (s1 = 0) ? Invalid : ((s1 = 1) ? Clean : Dirty);
  tag_row.ways[0].line := l0;
  tag_row.ways[1].line := l1;
  for w: way_id do
    if tag_row.ways[w].state = Invalid then
      undefine tag_row.ways[w].line;
    elsif tag_row.ways[w].state = Dirty then
      memory_stale[tag_row.ways[w].line] := true;
    end;
  end;
  arch_row := tag_row;
  for a: age_t do
    clear_slot(a);
  end;
  for r: req_id do
    request[r].place := RNone;
    undefine request[r].op;
    undefine request[r].line;
    request[r].wake := false;
    request[r].waited_fill := false;
    request[r].kind := WAny;
    undefine request[r].own_fill;
  end;
  arrived := 0;
  arrival_this_cycle := false;
  undefine buffer;
  buffer_count := 0;
  undefine replay;
  replay_count := 0;
  for e: fill_id do
    fills[e].state := FFree;
    undefine fills[e].line;
    undefine fills[e].way;
    undefine fills[e].register;
  end;
  for e: wb_id do
    wbs[e].state := WFree;
    undefine wbs[e].line;
    wbs[e].visible := false;
    wbs[e].ack_in := false;
  end;
  evict_busy := false;
  write_reg := WREmpty;
  undefine write_owner;
  pull := PIdle;
  undefine pull_fill;
  pull_done := false;
end;

ruleset s0: 0..2; l0: line_t; s1: 0..2; l1: line_t do
  startstate "initial tags"
  begin
    start(s0, l0, s1, l1);
  end;
end;

-- Environment: inputs that take effect at the next clock edge

ruleset o: op_t; l: line_t do
  rule "request arrives"
    arrived < REQUESTS & buffer_count < BUFFER_DEPTH & !arrival_this_cycle
  ==>
  var
    r: req_id;
  begin
    r := arrived;
    request[r].place := RBuffer;
    request[r].op := o;
    request[r].line := l;
    buffer[buffer_count] := r;
    buffer_count := buffer_count + 1;
    arrived := arrived + 1;
    arrival_this_cycle := true;
  end;
end;

ruleset e: fill_id do
  rule "fill arrives in the fill buffer"
    fills[e].state = FWait
  ==>
  begin
    fills[e].state := FArrived;
  end;
end;

rule "pulled line returns"
  pull != PIdle & !pull_done
==>
begin
  pull_done := true;
end;

ruleset e: wb_id do
  rule "top grants the evict register"
    wbs[e].state = WEvict & evict_busy & !(exists a: age_t do pipe[a].valid & pipe[a].victim_wb & pipe[a].wb = e & a < 3 end)
  ==>
  begin
    wbs[e].state := WSend0;
  end;

  rule "memory acknowledges the writeback"
    wbs[e].state = WWaitAck & !wbs[e].ack_in
  ==>
  begin
    wbs[e].ack_in := true;
  end;
end;

rule "start over"
  idle()
==>
begin
  start(0, 0, 0, 0);
end;

-- The clock edge

rule "clock"
  !idle()
==>
var
  event: boolean;
  released: boolean;
  released_fill: fill_id;
  writeback_event: boolean;
  kind: wait_kind;
  waits: boolean;
  performed: boolean;
  filled: boolean;
  pushed: boolean;
  pushed_req: req_id;
  retried: boolean;
  oldest: 0..REPLAY_DEPTH;
  may_issue: boolean;
  issued: boolean;
  f: 0..FILL_ENTRIES;
  g: 0..FILL_REGISTERS;
  line_in: boolean;
  r: req_id;
begin
  event := false;
  released := false;
  undefine released_fill;
  writeback_event := false;
  pushed := false;

  -- Compare of the op issued at the last edge
  if pipe[0].valid then
    compare(waits, performed, filled, kind);
    if pipe[0].kind = OFill then
      event := true;
    else
      r := pipe[0].req;
      retried := pipe[0].kind = OReplay;
      if waits then
        pushed := true;
        pushed_req := r;
      elsif performed & retried then
        leave_replay(r);
        event := true;
      end;
      pipe[0].writes_data := performed & request[r].op = Write;
    end;
  end;

  -- Writeback address enters the table
  for a: age_t do
    if pipe[a].valid & pipe[a].victim_wb & a + 1 = WB_RECORD_EDGE then
      wbs[pipe[a].wb].visible := true;
    end;
  end;

  -- Tag write and data write of the op issued three edges ago, freeing its line register
  if pipe[2].valid then
    tag_row := pipe[2].row;
    if pipe[2].writes_data then
      write_reg := WREmpty;
      undefine write_owner;
    end;
    if pipe[2].kind = OFill then
      released := true;
      released_fill := pipe[2].fill;
      event := true;
    end;
  end;

  -- Evict register: free from the grant, two beats, then the entry waits for its acknowledge
  for e: wb_id do
    if wbs[e].state = WSend1 then
      wbs[e].state := WWaitAck;
    elsif wbs[e].state = WSend0 then
      wbs[e].state := WSend1;
      evict_busy := false;
      event := true;
      writeback_event := true;
    elsif wbs[e].state = WWaitAck & wbs[e].ack_in then
      memory_stale[wbs[e].line] := false;
      wbs[e].state := WFree;
      undefine wbs[e].line;
      wbs[e].visible := false;
      wbs[e].ack_in := false;
      event := true;
      writeback_event := true;
    end;
  end;

  -- Pull port: one pull at a time, fills first
  -- The top clears its pull at the grant, ahead of the first beat, so the next pull
  -- may leave at the edge at which the last line is in.
  line_in := false;
  if pull != PIdle & pull_done then
    if pull = PFill then
      fills[pull_fill].state := FReady;
    else
      write_reg := WRFull;
    end;
    pull := PIdle;
    undefine pull_fill;
    pull_done := false;
    line_in := true;
  end;
  cover "both fill line registers hold a line"
    FILL_ENTRIES < 2 | FILL_REGISTERS < 2 | ready_count() = 2;
  if pull = PIdle then
    f := arrived_fill();
    g := open_register();
    if f < FILL_ENTRIES & g < FILL_REGISTERS then
      cover "a fill is pulled at the edge at which the last line is in" line_in;
      pull := PFill;
      pull_fill := f;
      fills[f].state := FPull;
      fills[f].register := g;
    elsif buffer_head_write() & write_reg = WREmpty then
      pull := PWrite;
      write_reg := WRPull;
      write_owner := buffer[0];
    end;
  end;

  -- Shift the pipeline
  pipe[3] := pipe[2];
  pipe[2] := pipe[1];
  pipe[1] := pipe[0];
  clear_slot(0);

  -- Replay queue in age order, each entry woken by changes of its kind
  wake(event, released, released_fill, false, writeback_event);
  if pushed then
    cover "an op goes to the replay queue in a cycle with a change" event;
    cover "a retried op must wait again" pipe[1].kind = OReplay;
    cover "a write waits in the replay queue" request[pushed_req].op = Write;
    cover "a miss sleeps until its own fill is written" kind = WOwnFill;
    switch kind
    case WOwnFill:
      push_replay(pushed_req, kind, false, retried);
    case WFillEntry:
      push_replay(pushed_req, kind, false, retried);
    case WWriteback:
      push_replay(pushed_req, kind, PUSH_MISSES_EVENT = 0 & writeback_event, retried);
    else
      push_replay(pushed_req, kind, PUSH_MISSES_EVENT = 0 & event, retried);
    end;
  end;

  -- Issue: not one or three edges after another issue
  may_issue := !pipe[1].valid & !pipe[3].valid;
  issued := false;
  if may_issue then
    f := ready_fill();
    if f < FILL_ENTRIES then
      pipe[0].valid := true;
      pipe[0].kind := OFill;
      pipe[0].fill := f;
      pipe[0].fill_line := fills[f].line;
      pipe[0].fill_way := fills[f].way;
      -- The entry is free from the issue, as the op carries its line and way, and it
      -- arms the misses short of an entry. A miss pushed at this edge would be armed
      -- too, but the issue spacing keeps pushes off issue edges.
      fills[f].state := FFree;
      undefine fills[f].line;
      undefine fills[f].way;
      undefine fills[f].register;
      wake(false, false, f, true, false);
      if PUSH_MISSES_EVENT = 1 & pushed then
        request[pushed_req].wake := false;
      end;
      issued := true;
    else
      oldest := oldest_armed();
      if oldest < REPLAY_DEPTH then
        r := replay[oldest];
        cover "an armed entry is tried past an older miss that waits for its fill"
          exists i: 0..REPLAY_DEPTH-1 do i < oldest & request[replay[i]].kind = WOwnFill end;
        cover "an armed entry is tried past an older miss that waits for a writeback entry"
          LINES < 4 | (exists i: 0..REPLAY_DEPTH-1 do i < oldest & request[replay[i]].kind = WWriteback end);
        cover "a miss with its fill written is tried past an older entry that sleeps"
          LINES < 4 | (oldest > 0 & request[r].kind = WOwnFill);
        pipe[0].valid := true;
        pipe[0].kind := OReplay;
        pipe[0].req := r;
        request[r].place := RPipe;
        request[r].wake := false;
        request[r].kind := WAny;
        undefine request[r].own_fill;
        issued := true;
      end;
    end;
    if !issued & buffer_count > 0 & replay_count < REPLAY_DEPTH then
      r := buffer[0];
      if (request[r].op = Read | (write_reg = WRFull & write_owner = r))
         & (SAME_LINE_TO_REPLAY = 1 | !queued_for(r)) then
        pop_buffer();
        pipe[0].valid := true;
        pipe[0].kind := ONew;
        pipe[0].req := r;
        request[r].place := RPipe;
        issued := true;
      end;
    end;
    if issued then
      pipe[0].row := tag_row;
    end;

    -- An armed entry gives its slot only to a fill or to an older armed entry
    for i := 0 to REPLAY_DEPTH - 1 do
      if i < replay_count then
        if request[replay[i]].place = RQueue & request[replay[i]].wake then
          assert issued
            & (pipe[0].kind = OFill | (pipe[0].kind = OReplay & replay_index(pipe[0].req) < i))
            "an armed entry was held back";
        end;
      end;
    end;
  end;

  arrival_this_cycle := false;
end;

-- Properties

cover "a new request waits at the head behind a queued request of its line"
  SAME_LINE_TO_REPLAY = 1
  | (buffer_count > 0 & !pipe[0].valid & !pipe[2].valid & queued_for(buffer[0]));

invariant "one tag per line"
  arch_row.ways[0].state = Invalid | arch_row.ways[1].state = Invalid
  | arch_row.ways[0].line != arch_row.ways[1].line;

invariant "writeback in flight means the line is not cached"
  forall e: wb_id do
    wbs[e].state = WFree | !wbs[e].visible | find_way(arch_row, wbs[e].line) = 2
  end;

invariant "a fill-pending way has its fill entry or its fill op"
  forall w: way_id do
    arch_row.ways[w].state != FillPending
    | (exists e: fill_id do fills[e].state != FFree & fills[e].way = w end)
    | (pipe[0].valid & pipe[0].kind = OFill & pipe[0].fill_way = w)
  end;

invariant "a line newer than memory is dirty or on its way to memory"
  forall l: line_t do
    !memory_stale[l]
    | (exists w: way_id do
         (arch_row.ways[w].state = Dirty | arch_row.ways[w].state = Filled) & arch_row.ways[w].line = l
       end)
    | (exists e: wb_id do wbs[e].state != WFree & wbs[e].line = l end)
  end;
