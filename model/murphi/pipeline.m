-- Heron-DIR directory pipeline model

-- Smallest colliding size: two entries fill with two lines and a third overflows. The mesh always
-- takes responses, every return changes its field, and one return or snoop enters per cycle.

const
  LINE_COUNT: 3;
  TAG_COUNT: 2;
  BANK_COUNT: 2;
  ENTRY_COUNT: 2;
  SNOOP_COUNT: 2;
  WORD_COUNT: 4;
  SKID_DEPTH: 2;
  CREDIT_LIMIT: 1;

  -- sn_ready needs every entry free, as three entries with the three-free rule would
  SNOOP_FREE_MIN: 2;

  -- rules under test, each switched off by a failing variant
  SAME_LINE_RULE: true;
  LOOKUP_HOLD: true;
  DRAINING_STATE: true;
  WALK_HOLD: true;

type
  Line: scalarset(LINE_COUNT);
  SnoopId: scalarset(SNOOP_COUNT);
  Tag: 0..TAG_COUNT-1;
  Bank: 0..BANK_COUNT-1;
  Entry: 0..ENTRY_COUNT-1;
  RewriteIndex: 0..ENTRY_COUNT+TAG_COUNT-1;

  -- Directory field reduced to one bit, stored relative to the line's current value (0 is current).
  -- A changing return inverts every other copy of the line's field, which keeps the state canonical.
  Field: 0..1;

  TagState: enum { TAG_FREE, TAG_GRANTED, TAG_RETURNING, TAG_LIVE };
  TagRow: record
    state: TagState;
    bank: Bank;
    bytag_waiting: boolean;
  end;

  Slot: record
    reserved: boolean;
    held: boolean;
    line: Line;
    field: Field;
  end;

  ReturnStage: record
    valid: boolean;
    tag: Tag;
    line: Line;
    field: Field;
  end;

  Done: record
    valid: boolean;
    line: Line;
  end;

  EntryState: enum { ENTRY_FREE, ENTRY_PENDING, ENTRY_DRAINING };
  CamEntry: record
    state: EntryState;
    line: Line;
    tag: Tag;
    bank: Bank;
    list: array [0..SNOOP_COUNT-1] of SnoopId;
    list_count: 0..SNOOP_COUNT;
  end;

  RewriteKind: enum { REWRITE_ENTRY, REWRITE_TAG };
  Rewrite: record
    kind: RewriteKind;
    entry: Entry;
    tag: Tag;
    bank: Bank;
  end;

  WriteStage: record
    valid: boolean;
    kind: RewriteKind;
    entry: Entry;
    tag: Tag;
    bank: Bank;
    line: Line;
    field: Field;
  end;

  SnoopStage: record
    line: Line;
    id: SnoopId;
  end;

  AppendStage: record
    valid: boolean;
    line: Line;
    id: SnoopId;
    hit: boolean;
    entry: Entry;
  end;

  AnswerStage: record
    valid: boolean;
    id: SnoopId;
    waited: boolean;
  end;

  Pins: record
    return_sent: boolean;
    return_tag: Tag;
    return_line: Line;
    snoop_sent: boolean;
    snoop_line: Line;
    snoop_id: SnoopId;
    sr_ready: boolean;
    wc_credit: boolean;
  end;

  HomeSnoop: record
    outstanding: boolean;
    line: Line;
    released: boolean;
  end;

var
  pins: Pins;
  draining: boolean;

  -- line side
  tag_table: array [Tag] of TagRow;
  slots: array [Bank] of array [Tag] of Slot;
  return_1: ReturnStage;
  return_2: ReturnStage;
  done: Done;
  rewrites: array [RewriteIndex] of Rewrite;
  rewrite_count: 0..ENTRY_COUNT+TAG_COUNT;
  write_1: WriteStage;
  write_out: WriteStage;
  credits: 0..CREDIT_LIMIT;

  -- snoop side
  cam: array [Entry] of CamEntry;
  walk_order: array [Entry] of Entry;
  walk_count: 0..ENTRY_COUNT;
  sn_ready: boolean;
  skid: array [0..SKID_DEPTH-1] of SnoopStage;
  skid_count: 0..SKID_DEPTH;
  append: AppendStage;
  answer: AnswerStage;

  -- scheduler, DIMM, home agent and reference
  credits_out: 0..CREDIT_LIMIT;
  awaiting_write: array [Line] of boolean;
  dimm: array [Line] of Field;
  rewrite_owed: array [Line] of boolean;
  home: array [SnoopId] of HomeSnoop;
  answer_order: array [Line] of array [0..SNOOP_COUNT-1] of SnoopId;
  answer_order_count: array [Line] of 0..SNOOP_COUNT;

-- Table queries

function FreeEntryCount(): 0..ENTRY_COUNT;
var count: 0..ENTRY_COUNT;
begin
  count := 0;
  for e: Entry do
    if cam[e].state = ENTRY_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function BytagPending(): boolean;
begin
  return exists i: RewriteIndex do i < rewrite_count & rewrites[i].kind = REWRITE_TAG end
         | (write_1.valid & write_1.kind = REWRITE_TAG)
         | (write_out.valid & write_out.kind = REWRITE_TAG);
end;

function UsedWords(): 0..WORD_COUNT+ENTRY_COUNT;
var count: 0..WORD_COUNT+ENTRY_COUNT;
begin
  count := 0;
  for e: Entry do
    if cam[e].state != ENTRY_FREE then
      count := count + 1;
    end;
    count := count + cam[e].list_count;
  end;
  return count;
end;

function LineBusy(l: Line): boolean;
begin
  return (return_1.valid & return_1.line = l)
         | (return_2.valid & return_2.line = l)
         | (done.valid & done.line = l)
         | awaiting_write[l];
end;

function LineHeld(l: Line): boolean;
begin
  return (exists b: Bank do exists t: Tag do slots[b][t].held & slots[b][t].line = l end end)
         | (write_1.valid & write_1.line = l)
         | (write_out.valid & write_out.line = l);
end;

-- Field helper

procedure AdvanceField(l: Line);
begin
  dimm[l] := 1 - dimm[l];
  if return_1.valid & return_1.line = l then
    return_1.field := 1 - return_1.field;
  end;
  for b: Bank do
    for t: Tag do
      if slots[b][t].reserved & !isundefined(slots[b][t].line) then
        if slots[b][t].line = l then
          slots[b][t].field := 1 - slots[b][t].field;
        end;
      end;
    end;
  end;
  if write_1.valid & write_1.line = l then
    write_1.field := 1 - write_1.field;
  end;
  if write_out.valid & write_out.line = l then
    write_out.field := 1 - write_out.field;
  end;
end;

-- Clearing helpers

procedure ClearReturn(var r: ReturnStage);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearWrite(var w: WriteStage);
begin
  undefine w;
  w.valid := false;
end;

procedure ClearSlot(b: Bank; t: Tag);
begin
  undefine slots[b][t];
  slots[b][t].reserved := false;
  slots[b][t].held := false;
end;

procedure ReleaseTagIfIdle(t: Tag);
begin
  if tag_table[t].state = TAG_LIVE & !tag_table[t].bytag_waiting then
    undefine tag_table[t];
    tag_table[t].state := TAG_FREE;
    tag_table[t].bytag_waiting := false;
  end;
end;

procedure FreeSlotIfIdle(b: Bank; t: Tag);
begin
  if slots[b][t].reserved & !slots[b][t].held & !isundefined(slots[b][t].line) then
    ClearSlot(b, t);
  end;
end;

procedure FreeEntry(e: Entry);
begin
  undefine cam[e];
  cam[e].state := ENTRY_FREE;
  cam[e].list_count := 0;
end;

procedure PopWalk();
begin
  for i: Entry do
    if i+1 < walk_count then
      walk_order[i] := walk_order[i+1];
    else
      undefine walk_order[i];
    end;
  end;
  walk_count := walk_count - 1;
end;

procedure PopRewrite();
begin
  for i: RewriteIndex do
    if i+1 < rewrite_count then
      rewrites[i] := rewrites[i+1];
    else
      undefine rewrites[i];
    end;
  end;
  rewrite_count := rewrite_count - 1;
end;

procedure PopSkid();
begin
  for i: 0..SKID_DEPTH-1 do
    if i+1 < skid_count then
      skid[i] := skid[i+1];
    else
      undefine skid[i];
    end;
  end;
  skid_count := skid_count - 1;
end;

procedure AppendToList(e: Entry; id: SnoopId);
begin
  assert UsedWords() < WORD_COUNT "snoop queue has no word for an append";
  assert cam[e].list_count < SNOOP_COUNT "snoop list overrun";
  cam[e].list[cam[e].list_count] := id;
  cam[e].list_count := cam[e].list_count + 1;
  cover "two snoops wait on one list" cam[e].list_count = 2;
  cover "snoop appended to a draining entry" cam[e].state = ENTRY_DRAINING;
end;

-- Home agent answer check

procedure HomeReceives(id: SnoopId; waited: boolean);
var line: Line;
begin
  if !home[id].outstanding then
    error "answer for a snoop that is not outstanding";
  end;
  line := home[id].line;
  if waited then
    assert home[id].released "waited snoop answered before its write was granted";
    cover "waited snoop answered" true;
  end;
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
end;

-- One clock cycle
--
-- A rule sets the pins that the scheduler, DRAM, mesh and home agent drive in the cycle and then
-- clocks the block. Each group reads the registers of the start of the cycle, captured first, so the
-- order of the groups only matters where one unit has priority over another within the cycle.

procedure Cycle();
var
  grant_now: boolean;
  walk_running: boolean;
  walker_busy: boolean;
  cam_has_free: boolean;
  bytag_pending: boolean;
  free_at_start: array [Entry] of boolean;
  free_before: 0..ENTRY_COUNT;
  free_words: 0..WORD_COUNT;
  in_flight: 0..SKID_DEPTH+1;
  done_now: Done;
  allocate_entry: Entry;
  bank_busy: array [Bank] of boolean;
  granted: boolean;
  e: Entry;
  t: Tag;
  b: Bank;
  id: SnoopId;
  line: Line;
begin
  -- Sample registered state
  free_before := FreeEntryCount();
  cam_has_free := free_before > 0;
  for x: Entry do
    free_at_start[x] := cam[x].state = ENTRY_FREE;
  end;
  bytag_pending := BytagPending();
  free_words := WORD_COUNT - UsedWords();
  in_flight := skid_count;
  if append.valid then
    in_flight := in_flight + 1;
  end;
  grant_now := write_out.valid;
  walk_running := walk_count > 0 | grant_now;
  done_now := done;
  undefine done;
  done.valid := false;
  for bb: Bank do
    bank_busy[bb] := return_2.valid & tag_table[return_2.tag].bank = bb;
  end;

  -- Register sn_ready for the next cycle
  sn_ready := free_before >= SNOOP_FREE_MIN
              & !bytag_pending
              & !walk_running
              & pins.sr_ready
              & free_words > free_before + in_flight;

  -- Deliver the snoop answer
  if answer.valid & pins.sr_ready then
    HomeReceives(answer.id, answer.waited);
    undefine answer;
    answer.valid := false;
  end;

  -- Present the granted write
  if grant_now then
    line := write_out.line;
    assert rewrite_owed[line] "write of a line that owes none";
    assert awaiting_write[line] | (done_now.valid & done_now.line = line) "write before its changed report";
    rewrite_owed[line] := false;
    awaiting_write[line] := false;
    dimm[line] := write_out.field;
    credits_out := credits_out - 1;
    slots[write_out.bank][write_out.tag].held := false;
    FreeSlotIfIdle(write_out.bank, write_out.tag);
    if write_out.kind = REWRITE_ENTRY then
      e := write_out.entry;
      assert cam[e].state = ENTRY_PENDING "grant of an entry that is not pending";
      for i: 0..SNOOP_COUNT-1 do
        if i < cam[e].list_count then
          home[cam[e].list[i]].released := true;
        end;
      end;
      if append.valid & append.hit & append.entry = e then
        home[append.id].released := true;
      end;
      if DRAINING_STATE then
        cam[e].state := ENTRY_DRAINING;
      else
        cam[e].state := ENTRY_FREE;
        undefine cam[e].line;
        undefine cam[e].tag;
        undefine cam[e].bank;
      end;
      assert walk_count < ENTRY_COUNT "entry granted again while its old list is walked";
      walk_order[walk_count] := e;
      walk_count := walk_count + 1;
    else
      t := write_out.tag;
      tag_table[t].bytag_waiting := false;
      ReleaseTagIfIdle(t);
    end;
    ClearWrite(write_out);
  end;

  -- Walk the oldest drained list
  walker_busy := false;
  if walk_count > 0 then
    e := walk_order[0];
    if cam[e].list_count > 0 then
      cover "walker stalled by sr_ready" answer.valid;
      if !answer.valid then
        walker_busy := true;
        id := cam[e].list[0];
        for i: 0..SNOOP_COUNT-1 do
          if i+1 < cam[e].list_count then
            cam[e].list[i] := cam[e].list[i+1];
          else
            undefine cam[e].list[i];
          end;
        end;
        cam[e].list_count := cam[e].list_count - 1;
        answer.valid := true;
        answer.id := id;
        answer.waited := true;
      end;
    elsif !(append.valid & append.hit & append.entry = e) then
      if DRAINING_STATE then
        FreeEntry(e);
      end;
      PopWalk();
    end;
  end;

  -- Append or launch the looked-up snoop
  if append.valid & !walker_busy then
    if append.hit then
      AppendToList(append.entry, append.id);
      undefine append;
      append.valid := false;
    elsif !answer.valid then
      answer.valid := true;
      answer.id := append.id;
      answer.waited := false;
      undefine append;
      append.valid := false;
    end;
  end;

  -- Finish the return in cycle 2
  if return_2.valid then
    t := return_2.tag;
    b := tag_table[t].bank;
    line := return_2.line;
    assert return_2.field = 0 "return read a stale directory field";
    AdvanceField(line);

    -- write the slot and report the return
    slots[b][t].line := line;
    slots[b][t].field := 0;
    slots[b][t].held := true;
    done.valid := true;
    done.line := line;

    -- allocate an entry or overflow into a rewrite by tag
    assert !rewrite_owed[line] "line owes two rewrites";
    rewrite_owed[line] := true;
    assert !(exists x: Entry do cam[x].state = ENTRY_PENDING & cam[x].line = line end) "line holds two pending entries";
    if cam_has_free then
      cover "same line pending and draining" exists x: Entry do cam[x].state = ENTRY_DRAINING & cam[x].line = line end;
      undefine allocate_entry;
      for x: Entry do
        if free_at_start[x] & isundefined(allocate_entry) then
          allocate_entry := x;
        end;
      end;
      assert free_words > 0 "snoop queue has no tail word for a new entry";
      cam[allocate_entry].state := ENTRY_PENDING;
      cam[allocate_entry].line := line;
      cam[allocate_entry].tag := t;
      cam[allocate_entry].bank := b;
      rewrites[rewrite_count].kind := REWRITE_ENTRY;
      rewrites[rewrite_count].entry := allocate_entry;
    else
      cover "allocation overflows into a rewrite by tag" true;
      tag_table[t].bytag_waiting := true;
      rewrites[rewrite_count].kind := REWRITE_TAG;
    end;
    rewrites[rewrite_count].tag := t;
    rewrites[rewrite_count].bank := b;
    rewrite_count := rewrite_count + 1;

    -- launch the response, which the mesh always takes
    tag_table[t].state := TAG_LIVE;
    ReleaseTagIfIdle(t);
  end;

  -- Look up the oldest snoop at the skid
  if skid_count > 0 & !append.valid
     & !(WALK_HOLD & walk_running)
     & !(LOOKUP_HOLD & (!cam_has_free | bytag_pending)) then
    line := skid[0].line;
    append.valid := true;
    append.line := line;
    append.id := skid[0].id;
    append.hit := false;
    for x: Entry do
      if cam[x].state = ENTRY_PENDING & cam[x].line = line then
        append.hit := true;
        append.entry := x;
      end;
    end;
    if !append.hit then
      assert !rewrite_owed[line] "snoop misses a line whose rewrite is pending";
    else
      cover "lookup hits the entry allocated in the same cycle" return_2.valid & line = return_2.line;
    end;
    PopSkid();
  end;

  -- Accept a snoop at the pins
  if pins.snoop_sent then
    assert skid_count < SKID_DEPTH "snoop skid overrun";
    skid[skid_count].line := pins.snoop_line;
    skid[skid_count].id := pins.snoop_id;
    skid_count := skid_count + 1;
    home[pins.snoop_id].outstanding := true;
    home[pins.snoop_id].line := pins.snoop_line;
    home[pins.snoop_id].released := false;
    answer_order[pins.snoop_line][answer_order_count[pins.snoop_line]] := pins.snoop_id;
    answer_order_count[pins.snoop_line] := answer_order_count[pins.snoop_line] + 1;
  end;

  -- Advance the write pipeline
  if write_1.valid then
    write_out := write_1;
    ClearWrite(write_1);
  end;

  -- Launch the oldest rewrite with a credit
  if credits > 0 & rewrite_count > 0 then
    b := rewrites[0].bank;
    t := rewrites[0].tag;
    if !bank_busy[b] then
      write_1.valid := true;
      write_1.kind := rewrites[0].kind;
      write_1.tag := t;
      write_1.bank := b;
      write_1.line := slots[b][t].line;
      write_1.field := slots[b][t].field;
      if rewrites[0].kind = REWRITE_ENTRY then
        write_1.entry := rewrites[0].entry;
      end;
      PopRewrite();
      credits := credits - 1;
    end;
  end;

  -- Count a credit at the pins
  if pins.wc_credit then
    assert credits < CREDIT_LIMIT "credit beyond the counter limit";
    credits := credits + 1;
    credits_out := credits_out + 1;
  end;

  -- Scheduler samples the done report
  if done_now.valid then
    awaiting_write[done_now.line] := true;
  end;

  -- Advance the return pipeline
  return_2 := return_1;
  ClearReturn(return_1);
  if pins.return_sent then
    tag_table[pins.return_tag].state := TAG_RETURNING;
    return_1.valid := true;
    return_1.tag := pins.return_tag;
    return_1.line := pins.return_line;
    return_1.field := dimm[pins.return_line];
  end;

  -- Grant one free tag to the waiting request
  granted := false;
  for tt: Tag do
    for bb: Bank do
      if !granted & tag_table[tt].state = TAG_FREE & !slots[bb][tt].reserved then
        granted := true;
        tag_table[tt].state := TAG_GRANTED;
        tag_table[tt].bank := bb;
        slots[bb][tt].reserved := true;
      end;
    end;
  end;

  undefine pins;
end;

function Quiet(): boolean;
begin
  return !return_1.valid & !return_2.valid & !done.valid
         & rewrite_count = 0 & !write_1.valid & !write_out.valid
         & walk_count = 0 & skid_count = 0 & !append.valid & !answer.valid
         & (forall e: Entry do cam[e].state = ENTRY_FREE end)
         & (forall s: SnoopId do !home[s].outstanding end)
         & (forall t: Tag do tag_table[t].state = TAG_FREE | tag_table[t].state = TAG_GRANTED end);
end;

function ReturnAllowed(t: Tag; l: Line): boolean;
begin
  return tag_table[t].state = TAG_GRANTED & (!SAME_LINE_RULE | !LineBusy(l));
end;

function SnoopAllowed(s: SnoopId): boolean;
begin
  return sn_ready & !home[s].outstanding;
end;

function OutputsAllowed(wc_credit: boolean): boolean;
begin
  return !draining & (!wc_credit | credits_out < CREDIT_LIMIT);
end;

procedure SetOutputs(sr_ready: boolean; wc_credit: boolean);
begin
  pins.sr_ready := sr_ready;
  pins.wc_credit := wc_credit;
  pins.return_sent := false;
  pins.snoop_sent := false;
end;

ruleset sr_ready: boolean; wc_credit: boolean do

  rule "cycle"
    OutputsAllowed(wc_credit)
  ==>
  begin
    SetOutputs(sr_ready, wc_credit);
    Cycle();
  end;

  ruleset t: Tag; l: Line do
    rule "cycle with a return"
      OutputsAllowed(wc_credit) & ReturnAllowed(t, l)
    ==>
    begin
      SetOutputs(sr_ready, wc_credit);
      pins.return_sent := true;
      pins.return_tag := t;
      pins.return_line := l;
      Cycle();
    end;
  endruleset;

  ruleset sl: Line; s: SnoopId do
    rule "cycle with a snoop"
      OutputsAllowed(wc_credit) & SnoopAllowed(s)
    ==>
    begin
      SetOutputs(sr_ready, wc_credit);
      pins.snoop_sent := true;
      pins.snoop_line := sl;
      pins.snoop_id := s;
      Cycle();
    end;
  endruleset;

  ruleset t: Tag; l: Line; sl: Line; s: SnoopId do
    rule "cycle with a return and a snoop"
      OutputsAllowed(wc_credit) & ReturnAllowed(t, l) & SnoopAllowed(s)
    ==>
    begin
      SetOutputs(sr_ready, wc_credit);
      pins.return_sent := true;
      pins.return_tag := t;
      pins.return_line := l;
      pins.snoop_sent := true;
      pins.snoop_line := sl;
      pins.snoop_id := s;
      Cycle();
    end;
  endruleset;

endruleset;

-- Drain check
--
-- From any state the environment may stop sending and then keeps every ready high and returns
-- every credit. A drain cycle that leaves the state unchanged before the block is quiet is reported
-- as a deadlock by the verifier, because no later cycle can change it either.

rule "start draining"
  !draining & !Quiet()
==>
begin
  draining := true;
end;

rule "drain cycle"
  draining
==>
begin
  SetOutputs(true, credits_out < CREDIT_LIMIT);
  Cycle();
  if Quiet() then
    draining := false;
  end;
end;

-- Reset

startstate
begin
  undefine pins;
  draining := false;
  for t: Tag do
    undefine tag_table[t];
    tag_table[t].state := TAG_FREE;
    tag_table[t].bytag_waiting := false;
    for b: Bank do
      ClearSlot(b, t);
    end;
  end;
  ClearReturn(return_1);
  ClearReturn(return_2);
  undefine done;
  done.valid := false;
  undefine rewrites;
  rewrite_count := 0;
  ClearWrite(write_1);
  ClearWrite(write_out);
  credits := 0;
  for e: Entry do
    FreeEntry(e);
  end;
  undefine walk_order;
  walk_count := 0;
  sn_ready := false;
  undefine skid;
  skid_count := 0;
  undefine append;
  append.valid := false;
  undefine answer;
  answer.valid := false;
  credits_out := 0;
  for l: Line do
    awaiting_write[l] := false;
    dimm[l] := 0;
    rewrite_owed[l] := false;
    undefine answer_order[l];
    answer_order_count[l] := 0;
  end;
  for s: SnoopId do
    undefine home[s];
    home[s].outstanding := false;
  end;
end;

-- Properties

invariant "quiet line holds the last computed field"
  forall l: Line do
    (!LineBusy(l) & !LineHeld(l) & !rewrite_owed[l]) -> dimm[l] = 0
  end;
