-- Heron-DIR message model

-- Smallest colliding size: two entries fill with two lines and a third overflows. Each channel keeps
-- its order, and every agent step is atomic.

const
  LINE_COUNT: 3;
  TAG_COUNT: 2;
  ENTRY_COUNT: 2;
  SNOOP_COUNT: 2;
  REQUEST_DEPTH: 1;
  SOUTH_DEPTH: 1;
  SNOOP_DEPTH: 1;
  ANSWER_DEPTH: 1;
  CREDIT_LIMIT: 1;

  -- rules under test, each switched off by a failing variant
  SAME_LINE_RULE: true;
  TAG_LIVE_FOR_REWRITE: true;
  LOOKUP_HOLD: true;

type
  Line: scalarset(LINE_COUNT);
  Tag: scalarset(TAG_COUNT);
  Entry: scalarset(ENTRY_COUNT);
  SnoopId: scalarset(SNOOP_COUNT);

  -- Directory field reduced to one bit, stored relative to the line's current value (0 is current).
  -- A changing return inverts every other copy of the line's field, which keeps the state canonical.
  Field: 0..1;

  Request: record
    line: Line;
    changes: boolean;
  end;

  SouthKind: enum { TAG_GRANT, DONE_REPORT, WRITE };
  SouthMessage: record
    kind: SouthKind;
    tag: Tag;
    changed: boolean;
    by_tag: boolean;
    line: Line;
    field: Field;
  end;

  Snoop: record
    line: Line;
    id: SnoopId;
  end;

  Answer: record
    id: SnoopId;
    waited: boolean;
  end;

  SchedulerTagState: enum { SCHED_IDLE, SCHED_HELD, SCHED_ISSUED, SCHED_RETURNED };
  SchedulerTag: record
    state: SchedulerTagState;
    line: Line;
    read_field: Field;
  end;

  BlockTag: record
    granted: boolean;
    returned: boolean;
    response_waiting: boolean;
    bytag_waiting: boolean;
    context: Request;
  end;

  EntryState: enum { ENTRY_FREE, ENTRY_PENDING, ENTRY_DRAINING };
  CamEntry: record
    state: EntryState;
    line: Line;
    field: Field;
    list: array [0..SNOOP_COUNT-1] of SnoopId;
    list_count: 0..SNOOP_COUNT;
  end;

  RewriteKind: enum { REWRITE_ENTRY, REWRITE_TAG };
  Rewrite: record
    kind: RewriteKind;
    entry: Entry;
    tag: Tag;
    line: Line;
    field: Field;
  end;

  HomeSnoop: record
    outstanding: boolean;
    line: Line;
    released: boolean;
  end;

var
  -- scheduler and DRAM
  awaiting_grant: array [0..REQUEST_DEPTH-1] of Request;
  awaiting_count: 0..REQUEST_DEPTH;
  scheduler_tag: array [Tag] of SchedulerTag;
  awaiting_write: array [Line] of boolean;
  dimm: array [Line] of Field;
  credits_out: 0..CREDIT_LIMIT;

  -- channels
  request_channel: array [0..REQUEST_DEPTH-1] of Request;
  request_count: 0..REQUEST_DEPTH;
  south: array [0..SOUTH_DEPTH-1] of SouthMessage;
  south_count: 0..SOUTH_DEPTH;
  snoop_channel: array [0..SNOOP_DEPTH-1] of Snoop;
  snoop_count: 0..SNOOP_DEPTH;
  answer_channel: array [0..ANSWER_DEPTH-1] of Answer;
  answer_count: 0..ANSWER_DEPTH;

  -- block
  block_tag: array [Tag] of BlockTag;
  cam: array [Entry] of CamEntry;
  rewrites: array [0..ENTRY_COUNT+TAG_COUNT-1] of Rewrite;
  rewrite_count: 0..ENTRY_COUNT+TAG_COUNT;
  walk_order: array [0..ENTRY_COUNT-1] of Entry;
  walk_count: 0..ENTRY_COUNT;
  credits: 0..CREDIT_LIMIT;

  -- home agent
  home: array [SnoopId] of HomeSnoop;
  answer_order: array [Line] of array [0..SNOOP_COUNT-1] of SnoopId;
  answer_order_count: array [Line] of 0..SNOOP_COUNT;
  rewrite_owed: array [Line] of boolean;

-- Queue helpers

procedure PushSouth(message: SouthMessage);
begin
  assert south_count < SOUTH_DEPTH "south outputs overrun";
  south[south_count] := message;
  south_count := south_count + 1;
end;

procedure PopSouth();
begin
  for i: 0..SOUTH_DEPTH-1 do
    if i+1 < south_count then
      south[i] := south[i+1];
    else
      undefine south[i];
    end;
  end;
  south_count := south_count - 1;
end;

procedure PushAnswer(id: SnoopId; waited: boolean);
begin
  assert answer_count < ANSWER_DEPTH "snoop answers overrun";
  answer_channel[answer_count].id := id;
  answer_channel[answer_count].waited := waited;
  answer_count := answer_count + 1;
end;

procedure PopRewrite();
begin
  for i: 0..ENTRY_COUNT+TAG_COUNT-1 do
    if i+1 < rewrite_count then
      rewrites[i] := rewrites[i+1];
    else
      undefine rewrites[i];
    end;
  end;
  rewrite_count := rewrite_count - 1;
end;

procedure AdvanceField(l: Line);
begin
  dimm[l] := 1 - dimm[l];
  for t: Tag do
    if scheduler_tag[t].state = SCHED_ISSUED & scheduler_tag[t].line = l then
      scheduler_tag[t].read_field := 1 - scheduler_tag[t].read_field;
    end;
  end;
  for e: Entry do
    if cam[e].state != ENTRY_FREE & cam[e].line = l then
      cam[e].field := 1 - cam[e].field;
    end;
  end;
  for i: 0..ENTRY_COUNT+TAG_COUNT-1 do
    if i < rewrite_count & rewrites[i].kind = REWRITE_TAG & rewrites[i].line = l then
      rewrites[i].field := 1 - rewrites[i].field;
    end;
  end;
  for i: 0..SOUTH_DEPTH-1 do
    if i < south_count & south[i].kind = WRITE & south[i].line = l then
      south[i].field := 1 - south[i].field;
    end;
  end;
end;

procedure FreeTagIfIdle(t: Tag);
begin
  if block_tag[t].granted & !block_tag[t].response_waiting & !block_tag[t].bytag_waiting then
    undefine block_tag[t];
    block_tag[t].granted := false;
    block_tag[t].returned := false;
    block_tag[t].response_waiting := false;
    block_tag[t].bytag_waiting := false;
  end;
end;

function EntryFree(): boolean;
begin
  return exists e: Entry do cam[e].state = ENTRY_FREE end;
end;

function BytagPending(): boolean;
begin
  return exists i: 0..ENTRY_COUNT+TAG_COUNT-1 do i < rewrite_count & rewrites[i].kind = REWRITE_TAG end;
end;

function LineInFlight(l: Line; skip: Tag): boolean;
begin
  return exists t: Tag do
    t != skip & (scheduler_tag[t].state = SCHED_ISSUED | scheduler_tag[t].state = SCHED_RETURNED) & scheduler_tag[t].line = l
  end;
end;

-- Scheduler sends a read request

ruleset l: Line; c: boolean do
  rule "scheduler requests a read"
    awaiting_count < REQUEST_DEPTH & request_count < REQUEST_DEPTH
  ==>
  begin
    awaiting_grant[awaiting_count].line := l;
    awaiting_grant[awaiting_count].changes := c;
    awaiting_count := awaiting_count + 1;
    request_channel[request_count].line := l;
    request_channel[request_count].changes := c;
    request_count := request_count + 1;
  end;
endruleset;

-- Block grants a free tag to the oldest request

ruleset t: Tag do
  rule "block grants a tag"
    request_count > 0 & !block_tag[t].granted & south_count < SOUTH_DEPTH
  ==>
  var message: SouthMessage;
  begin
    block_tag[t].granted := true;
    block_tag[t].returned := false;
    block_tag[t].context := request_channel[0];
    for i: 0..REQUEST_DEPTH-1 do
      if i+1 < request_count then
        request_channel[i] := request_channel[i+1];
      else
        undefine request_channel[i];
      end;
    end;
    request_count := request_count - 1;

    undefine message;
    message.kind := TAG_GRANT;
    message.tag := t;
    PushSouth(message);
  end;
endruleset;

-- Scheduler issues the DRAM read of a granted tag

ruleset t: Tag do
  rule "scheduler issues a read"
    scheduler_tag[t].state = SCHED_HELD
    & (!SAME_LINE_RULE | (!LineInFlight(scheduler_tag[t].line, t) & !awaiting_write[scheduler_tag[t].line]))
  ==>
  begin
    scheduler_tag[t].state := SCHED_ISSUED;
    scheduler_tag[t].read_field := dimm[scheduler_tag[t].line];
  end;
endruleset;

-- DRAM returns a read, in any order

ruleset t: Tag do
  rule "read returns to the block"
    scheduler_tag[t].state = SCHED_ISSUED & south_count < SOUTH_DEPTH
  ==>
  var line: Line;
      field: Field;
      changed: boolean;
      placed: boolean;
      message: SouthMessage;
  begin
    line := scheduler_tag[t].line;
    field := scheduler_tag[t].read_field;
    scheduler_tag[t].state := SCHED_RETURNED;
    undefine scheduler_tag[t].read_field;

    -- check the return against the tag's context
    if !block_tag[t].granted | block_tag[t].returned then
      error "return for a tag that is not outstanding";
    end;
    assert block_tag[t].context.line = line "tag context belongs to another read";
    assert field = 0 "return read a stale directory field";

    -- compute the next field
    changed := block_tag[t].context.changes;
    if changed then
      AdvanceField(line);
    end;
    block_tag[t].returned := true;
    block_tag[t].response_waiting := true;

    -- report the return to the scheduler
    undefine message;
    message.kind := DONE_REPORT;
    message.tag := t;
    message.changed := changed;
    PushSouth(message);

    -- allocate an entry or overflow into a rewrite by tag
    if changed then
      assert !(exists e: Entry do cam[e].state = ENTRY_PENDING & cam[e].line = line end) "line holds two pending entries";
      cover "same line pending and draining" exists e: Entry do cam[e].state = ENTRY_DRAINING & cam[e].line = line end;
      assert !rewrite_owed[line] "line owes two rewrites";
      rewrite_owed[line] := true;
      placed := false;
      for e: Entry do
        if !placed & cam[e].state = ENTRY_FREE then
          placed := true;
          cam[e].state := ENTRY_PENDING;
          cam[e].line := line;
          cam[e].field := field;
          cam[e].list_count := 0;
          rewrites[rewrite_count].kind := REWRITE_ENTRY;
          rewrites[rewrite_count].entry := e;
          rewrite_count := rewrite_count + 1;
        end;
      end;
      if !placed then
        cover "allocation overflows into a rewrite by tag" true;
        block_tag[t].bytag_waiting := true;
        rewrites[rewrite_count].kind := REWRITE_TAG;
        rewrites[rewrite_count].tag := t;
        rewrites[rewrite_count].line := line;
        rewrites[rewrite_count].field := field;
        rewrite_count := rewrite_count + 1;
      end;
    end;
  end;
endruleset;

-- Mesh takes a response, in any order

ruleset t: Tag do
  rule "mesh takes a response"
    block_tag[t].granted & block_tag[t].response_waiting
  ==>
  begin
    block_tag[t].response_waiting := false;
    if !TAG_LIVE_FOR_REWRITE then
      block_tag[t].bytag_waiting := false;
    end;
    FreeTagIfIdle(t);
  end;
endruleset;

-- Scheduler sends a write credit

rule "scheduler sends a credit"
  credits_out < CREDIT_LIMIT
==>
begin
  assert credits < CREDIT_LIMIT "credit beyond the counter limit";
  credits := credits + 1;
  credits_out := credits_out + 1;
end;

-- Block presents the oldest rewrite with a credit

rule "block presents a rewrite"
  credits > 0 & rewrite_count > 0 & south_count < SOUTH_DEPTH
==>
var message: SouthMessage;
    e: Entry;
    t: Tag;
begin
  undefine message;
  message.kind := WRITE;
  if rewrites[0].kind = REWRITE_ENTRY then
    e := rewrites[0].entry;
    message.by_tag := false;
    message.line := cam[e].line;
    message.field := cam[e].field;
    cam[e].state := ENTRY_DRAINING;
    walk_order[walk_count] := e;
    walk_count := walk_count + 1;
    for i: 0..SNOOP_COUNT-1 do
      if i < cam[e].list_count then
        home[cam[e].list[i]].released := true;
      end;
    end;
  else
    t := rewrites[0].tag;
    message.by_tag := true;
    message.tag := t;
    message.line := rewrites[0].line;
    message.field := rewrites[0].field;
    if block_tag[t].bytag_waiting then
      block_tag[t].bytag_waiting := false;
      FreeTagIfIdle(t);
    end;
  end;
  rewrite_owed[message.line] := false;
  PopRewrite();
  credits := credits - 1;
  PushSouth(message);
end;

-- Walker answers waiting snoops of drained entries in grant order

rule "walker answers a waiting snoop"
  walk_count > 0 & cam[walk_order[0]].list_count > 0 & answer_count < ANSWER_DEPTH
==>
var e: Entry;
begin
  e := walk_order[0];
  assert home[cam[e].list[0]].released "waited snoop answered before its write was granted";
  cover "waited snoop answered" true;
  PushAnswer(cam[e].list[0], true);
  for i: 0..SNOOP_COUNT-1 do
    if i+1 < cam[e].list_count then
      cam[e].list[i] := cam[e].list[i+1];
    else
      undefine cam[e].list[i];
    end;
  end;
  cam[e].list_count := cam[e].list_count - 1;
end;

rule "walker frees a drained entry"
  walk_count > 0 & cam[walk_order[0]].list_count = 0
==>
var e: Entry;
begin
  e := walk_order[0];
  undefine cam[e];
  cam[e].state := ENTRY_FREE;
  cam[e].list_count := 0;
  for i: 0..ENTRY_COUNT-1 do
    if i+1 < walk_count then
      walk_order[i] := walk_order[i+1];
    else
      undefine walk_order[i];
    end;
  end;
  walk_count := walk_count - 1;
end;

-- Home agent sends a snoop

ruleset l: Line; s: SnoopId do
  rule "home agent sends a snoop"
    !home[s].outstanding & snoop_count < SNOOP_DEPTH
  ==>
  begin
    home[s].outstanding := true;
    home[s].line := l;
    home[s].released := false;
    answer_order[l][answer_order_count[l]] := s;
    answer_order_count[l] := answer_order_count[l] + 1;
    snoop_channel[snoop_count].line := l;
    snoop_channel[snoop_count].id := s;
    snoop_count := snoop_count + 1;
  end;
endruleset;

-- Block looks up a snoop

rule "block looks up a snoop"
  snoop_count > 0
  & walk_count = 0
  & answer_count < ANSWER_DEPTH
  & (!LOOKUP_HOLD | (EntryFree() & !BytagPending()))
==>
var line: Line;
    id: SnoopId;
    hit: boolean;
begin
  line := snoop_channel[0].line;
  id := snoop_channel[0].id;
  for i: 0..SNOOP_DEPTH-1 do
    if i+1 < snoop_count then
      snoop_channel[i] := snoop_channel[i+1];
    else
      undefine snoop_channel[i];
    end;
  end;
  snoop_count := snoop_count - 1;

  hit := false;
  for e: Entry do
    if cam[e].state = ENTRY_PENDING & cam[e].line = line then
      hit := true;
      cam[e].list[cam[e].list_count] := id;
      cam[e].list_count := cam[e].list_count + 1;
    end;
  end;
  if !hit then
    assert !rewrite_owed[line] "snoop answered not-waited while its line's rewrite is pending";
    PushAnswer(id, false);
  end;
end;

-- Home agent receives an answer

rule "home agent receives an answer"
  answer_count > 0
==>
var id: SnoopId;
    line: Line;
begin
  id := answer_channel[0].id;
  if !home[id].outstanding then
    error "answer for a snoop that is not outstanding";
  end;
  line := home[id].line;
  assert answer_order[line][0] = id "answers for one line out of arrival order";
  for i: 0..SNOOP_COUNT-1 do
    if i+1 < answer_order_count[line] then
      answer_order[line][i] := answer_order[line][i+1];
    else
      undefine answer_order[line][i];
    end;
  end;
  answer_order_count[line] := answer_order_count[line] - 1;
  undefine home[id];
  home[id].outstanding := false;

  for i: 0..ANSWER_DEPTH-1 do
    if i+1 < answer_count then
      answer_channel[i] := answer_channel[i+1];
    else
      undefine answer_channel[i];
    end;
  end;
  answer_count := answer_count - 1;
end;

-- Scheduler receives a south output

rule "scheduler receives a south output"
  south_count > 0
==>
var message: SouthMessage;
    line: Line;
begin
  message := south[0];
  PopSouth();
  switch message.kind

  case TAG_GRANT:
    if awaiting_count = 0 | scheduler_tag[message.tag].state != SCHED_IDLE then
      error "tag grant that the scheduler does not expect";
    end;
    scheduler_tag[message.tag].state := SCHED_HELD;
    scheduler_tag[message.tag].line := awaiting_grant[0].line;
    for i: 0..REQUEST_DEPTH-1 do
      if i+1 < awaiting_count then
        awaiting_grant[i] := awaiting_grant[i+1];
      else
        undefine awaiting_grant[i];
      end;
    end;
    awaiting_count := awaiting_count - 1;

  case DONE_REPORT:
    if scheduler_tag[message.tag].state != SCHED_RETURNED then
      error "done report for a tag that has not returned";
    end;
    scheduler_tag[message.tag].state := SCHED_IDLE;
    if message.changed then
      if awaiting_write[scheduler_tag[message.tag].line] then
        error "changed report for a line that already awaits its rewrite";
      end;
      awaiting_write[scheduler_tag[message.tag].line] := true;
    else
      undefine scheduler_tag[message.tag].line;
    end;

  case WRITE:
    if credits_out = 0 then
      error "write without a credit";
    end;
    credits_out := credits_out - 1;
    if message.by_tag then
      if scheduler_tag[message.tag].state != SCHED_IDLE | isundefined(scheduler_tag[message.tag].line) then
        error "rewrite by tag for a tag that was granted again";
      end;
      line := scheduler_tag[message.tag].line;
      assert line = message.line "rewrite by tag names another line";
    else
      line := message.line;
    end;
    if !awaiting_write[line] then
      error "rewrite of a line that awaits none";
    end;
    awaiting_write[line] := false;
    dimm[line] := message.field;

    -- forget tag addresses that no write can name any more
    for t: Tag do
      if scheduler_tag[t].state = SCHED_IDLE & !isundefined(scheduler_tag[t].line) then
        if scheduler_tag[t].line = line then
          undefine scheduler_tag[t].line;
        end;
      end;
    end;

  endswitch;
end;

-- Initial state after reset

startstate
begin
  undefine awaiting_grant;
  awaiting_count := 0;
  for t: Tag do
    undefine scheduler_tag[t];
    scheduler_tag[t].state := SCHED_IDLE;
    undefine block_tag[t];
    block_tag[t].granted := false;
    block_tag[t].returned := false;
    block_tag[t].response_waiting := false;
    block_tag[t].bytag_waiting := false;
  end;
  for l: Line do
    awaiting_write[l] := false;
    dimm[l] := 0;
    rewrite_owed[l] := false;
    undefine answer_order[l];
    answer_order_count[l] := 0;
  end;
  credits_out := 0;
  credits := 0;
  undefine request_channel;
  request_count := 0;
  undefine south;
  south_count := 0;
  undefine snoop_channel;
  snoop_count := 0;
  undefine answer_channel;
  answer_count := 0;
  for e: Entry do
    undefine cam[e];
    cam[e].state := ENTRY_FREE;
    cam[e].list_count := 0;
  end;
  undefine rewrites;
  rewrite_count := 0;
  undefine walk_order;
  walk_count := 0;
  for s: SnoopId do
    undefine home[s];
    home[s].outstanding := false;
  end;
end;

-- Properties

invariant "one pending entry per line"
  forall e1: Entry do forall e2: Entry do
    (e1 != e2 & cam[e1].state = ENTRY_PENDING & cam[e2].state = ENTRY_PENDING) -> cam[e1].line != cam[e2].line
  end end;

invariant "quiet line holds the last computed field"
  forall l: Line do
    (!rewrite_owed[l] & !awaiting_write[l] & !(exists t: Tag do scheduler_tag[t].state != SCHED_IDLE & scheduler_tag[t].state != SCHED_HELD & scheduler_tag[t].line = l end)
     & !(exists i: 0..SOUTH_DEPTH-1 do i < south_count & south[i].kind = WRITE & south[i].line = l end))
    -> dimm[l] = 0
  end;

liveness "block drains"
  request_count = 0 & awaiting_count = 0 & south_count = 0 & snoop_count = 0 & answer_count = 0
  & rewrite_count = 0 & walk_count = 0
  & (forall t: Tag do !block_tag[t].granted end)
  & (forall e: Entry do cam[e].state = ENTRY_FREE end)
  & (forall s: SnoopId do !home[s].outstanding end);
