-- Lane pipeline, control stage and wheel sequencer of Mallorca-RXP, one rule per core_clk cycle

const
  NUM_MSG      : 1;  -- message indices, two with ticks run past five minutes
  NUM_FRAG     : 2;  -- fragment count of index 0, index 1 has one fragment
  NUM_BANK     : 2;  -- bitmap banks, fragment f in bank f mod 2
  NUM_BIT      : 1;  -- bits per bitmap word
  NUM_GEN      : 2;
  NUM_USE      : 2;  -- arms of index 0, index 1 is armed once
  NUM_BASE     : 2;
  NUM_SLOT     : 2;  -- wheel rows
  FRAG_CREDITS : 2;
  CTL_CREDITS  : 2;
  WB_ENTRIES   : 4;  -- bitmap write buffer, real depth
  STAGING      : 2;  -- STAGING_ENTRIES
  SET_DEPTH    : 2;
  CLEAR_DEPTH  : 1;
  DUPLICATES   : 0;  -- duplicate fragments over the run
  STALL_LIMIT  : 6;  -- cycles without progress while the lane holds work

  -- The control mux does not send an arm of index m while the walk register
  -- holds bit m or a scan is in its data stage. Without this an expire read
  -- before a re-arm can follow the arm and close the new use.
  ARM_WAITS_FOR_WALK : true;

  -- A fragment does not issue while the control buffer head is an operation
  -- on its message, while the context write register holds an undrained
  -- write of its message, or while zero words or the flag of an arm of its
  -- message still wait. The pipeline has no forwarding from the control stage.
  FRAGMENT_WAITS_FOR_CONTROL : true;
  FRAGMENT_WAITS_FOR_WRITE : true;
  FRAGMENT_WAITS_FOR_ZERO : true;

  -- The control stage decides its head only after a cycle in which IS, AC
  -- and ST held no operation on the head's message.
  CONTROL_WAITS_FOR_PIPELINE : true;

  -- The head's registered state takes the state table writes of its row made
  -- in the same cycle, by ST and by the arm's flag port.
  CONTROL_STATE_TAKES_WRITES : true;

  -- An arm sets its flag through a port of its own. Without it the flag goes
  -- through ST's port and waits for a cycle in which ST writes no state.
  ARM_FLAG_PORT : true;

  -- Without ticks nothing is scanned or expired, and two message indices
  -- finish within the limit.
  TICKS : true;

type
  MsgIndex  : 0..NUM_MSG-1;
  FragIndex : 0..NUM_FRAG-1;
  FragCount : 1..NUM_FRAG;
  Arrived   : 0..NUM_FRAG;
  BankIndex : 0..NUM_BANK-1;
  BitIndex  : 0..NUM_BIT-1;
  Gen       : 0..NUM_GEN-1;
  Use       : 0..NUM_USE-1;
  UseCount  : 0..NUM_USE;
  Base      : 0..NUM_BASE-1;
  Slot      : 0..NUM_SLOT-1;
  WbIndex   : 0..WB_ENTRIES-1;
  WbChoice  : 0..WB_ENTRIES;  -- WB_ENTRIES means no drain
  Word      : array [BitIndex] of boolean;
  Holes     : array [FragIndex] of boolean;
  Row       : array [MsgIndex] of boolean;

  -- OPERATIONS
  OpKind : enum { FRAGMENT, BASE_WRITE, ARM, EXPIRE };

  Op : record
    kind  : OpKind;
    msg   : MsgIndex;
    frag  : FragIndex;  -- fragment
    gen   : Gen;        -- fragment and arm
    use   : Use;        -- fragment, check only
    base  : Base;       -- base write
    count : FragCount;  -- arm
    slot  : Slot;       -- arm and expire
    stale : boolean;    -- expire, check only
  end;

  Context : record
    base  : Base;
    count : FragCount;
    slot  : Slot;
    gen   : Gen;
  end;

  MsgState : enum { FREE, ARMED };

  TableEntry : record
    state   : MsgState;
    arrived : Arrived;
  end;

  -- PIPELINE
  Stage : record
    valid   : boolean;
    op      : Op;
    read    : array [BankIndex] of boolean;
    claim   : array [BankIndex] of boolean;
    skipped : boolean;                      -- AC only, no context read at fire
    context : Context;                      -- read data in AC, registered value in ST
    word    : array [BankIndex] of Word;    -- read data in AC, forwarded value in ST
    entry   : TableEntry;                   -- ST only
  end;

  FragBuffer : record
    size    : 0..FRAG_CREDITS;
    entries : array [0..FRAG_CREDITS-1] of Op;
  end;

  CtlBuffer : record
    size    : 0..CTL_CREDITS;
    entries : array [0..CTL_CREDITS-1] of Op;
  end;

  WbEntry : record
    valid : boolean;
    row   : MsgIndex;
    word  : Word;
  end;

  Bank : record
    sram  : array [MsgIndex] of Word;
    wb    : array [WbIndex] of WbEntry;
    drain : WbChoice;  -- entry chosen to drain in this cycle
  end;

  StagingKind : enum { WRITE_ONLY, WRITE_THEN_RECORD, RECORD_ONLY };

  StagingEntry : record
    kind    : StagingKind;
    msg     : MsgIndex;
    frag    : FragIndex;  -- write
    base    : Base;       -- write
    use     : Use;        -- write, check only
    holes   : Holes;      -- record
    count   : FragCount;  -- record
    gen     : Gen;        -- record
    expired : boolean;    -- record
  end;

  Staging : record
    size    : 0..STAGING;
    entries : array [0..STAGING-1] of StagingEntry;
  end;

  WheelRequest : record
    valid : boolean;
    set   : boolean;
    msg   : MsgIndex;
    slot  : Slot;
  end;

  -- WHEEL
  SequencerKind : enum { SEQ_SET, SEQ_CLEAR, SEQ_SCAN };

  SequencerOp : record
    valid : boolean;
    kind  : SequencerKind;
    row   : Slot;
    msg   : MsgIndex;                      -- set and clear
    value : Row;  -- data stage: read data, write stage: write data
    stale : Row;  -- scan, check only
  end;

  SetEntry : record
    msg  : MsgIndex;
    slot : Slot;
  end;

  ClearEntry : record
    msg       : MsgIndex;
    slot      : Slot;
    cancelled : boolean;
  end;

  ControlRegister : record
    valid : boolean;
    op    : Op;
  end;

  -- SOFTWARE
  SoftwarePhase : enum { IDLE, BASE_QUEUED, WAITING };

  Software : record
    phase   : SoftwarePhase;
    uses    : UseCount;
    base    : Base;     -- of the current use
    count   : FragCount;
    slot    : Slot;
    done    : boolean;  -- far end sends no more fragments of this use
    landed  : Holes;
  end;

  System : record
    -- lane
    frag_buffer   : FragBuffer;
    ctl_buffer    : CtlBuffer;
    issue_stage   : Stage;
    access_stage  : Stage;
    state_stage   : Stage;
    hold          : boolean;
    write_waiting : boolean;  -- context write register holds a write not yet in the SRAM
    write_row     : MsgIndex;
    write_context : Context;
    context_sram  : array [MsgIndex] of Context;
    table         : array [MsgIndex] of TableEntry;
    banks         : array [BankIndex] of Bank;
    staging       : Staging;
    whl           : WheelRequest;
    frag_credit   : boolean;
    ctl_credit    : boolean;

    -- control stage
    control_settled : boolean;  -- the head's message was out of IS, AC and ST last cycle
    control_state   : MsgState; -- the head's state, registered
    control_reading : boolean;  -- base read in the SRAM last cycle
    control_context : Context;  -- SRAM read data of that read, base only
    clear_waiting   : array [BankIndex] of boolean;  -- zero words of an arm not yet taken
    armed_waiting   : boolean;  -- flag and wheel set of an arm not yet made
    clear_row       : MsgIndex; -- row of both
    armed_slot      : Slot;

    -- top
    frag_credits   : 0..FRAG_CREDITS;
    frag_return    : boolean;
    ctl_credits    : 0..CTL_CREDITS;
    ctl_return     : boolean;
    last_expire    : boolean;
    control        : ControlRegister;
    station        : ControlRegister;
    whl_station    : WheelRequest;
    set_queue      : array [0..SET_DEPTH-1] of SetEntry;
    set_size       : 0..SET_DEPTH;
    clear_queue    : array [0..CLEAR_DEPTH-1] of ClearEntry;
    clear_size     : 0..CLEAR_DEPTH;
    wheel          : array [Slot] of Row;
    data_stage     : SequencerOp;
    write_stage    : SequencerOp;
    scan_row       : Slot;
    ticks_owed     : 0..1;
    walk           : Row;
    walk_stale     : Row;
    walk_row       : Slot;
    descriptor     : ControlRegister;  -- head of the pair buffer

    -- host and checks
    software   : array [MsgIndex] of Software;
    delivered  : array [MsgIndex] of array [FragIndex] of array [Use] of 0..2;
    duplicates : 0..DUPLICATES;
    accepted   : array [MsgIndex] of Holes;    -- fragments accepted in the current use
    context    : array [MsgIndex] of Context;  -- newest context decided
    stalled    : 0..STALL_LIMIT;
  end;

var
  s : System;

-- HELPERS
function CountOf(i : MsgIndex) : FragCount;
begin
  if i = 0 then return NUM_FRAG; end;
  return 1;
end;

function UseLimit(i : MsgIndex) : UseCount;
begin
  if i = 0 then return NUM_USE; end;
  return 1;
end;

function BankOf(f : FragIndex) : BankIndex;
begin
  return f % NUM_BANK;
end;

function BitOf(f : FragIndex) : BitIndex;
begin
  return f / NUM_BANK;
end;

function RowEmpty(row : Row) : boolean;
begin
  return forall i : MsgIndex do !row[i] end;
end;

function LowestSet(row : Row) : MsgIndex;
begin
  for i : MsgIndex do
    if row[i] then return i; end;
  end;
  error "empty row has no lowest bit";
end;

function FindEntry(bank : Bank; row : MsgIndex) : WbChoice;
begin
  for k : WbIndex do
    if bank.wb[k].valid then
      if bank.wb[k].row = row then return k; end;
    end;
  end;
  return WB_ENTRIES;
end;

-- The claims leave a free entry for every write that misses
procedure WriteBuffer(var bank : Bank; row : MsgIndex; word : Word);
var
  k : WbChoice;
begin
  k := FindEntry(bank, row);
  if k = WB_ENTRIES then
    for e : WbIndex do
      if k = WB_ENTRIES & !bank.wb[e].valid then k := e; end;
    end;
    assert k != WB_ENTRIES "write buffer full";
  end;
  bank.wb[k].valid := true;
  bank.wb[k].row := row;
  bank.wb[k].word := word;
end;

-- Entries taken and claimed, without the claim of a waiting zero word
function ClaimCount(b : BankIndex) : 0..WB_ENTRIES+3;
var
  count : 0..WB_ENTRIES+3;
begin
  count := 0;
  for k : WbIndex do
    if s.banks[b].wb[k].valid then count := count + 1; end;
  end;
  if s.issue_stage.valid then
    if s.issue_stage.claim[b] then count := count + 1; end;
  end;
  if s.access_stage.valid then
    if s.access_stage.claim[b] then count := count + 1; end;
  end;
  if s.state_stage.valid then
    if s.state_stage.claim[b] then count := count + 1; end;
  end;
  return count;
end;

function ClearPending() : boolean;
begin
  return exists b : BankIndex do s.clear_waiting[b] end;
end;

function OnMessage(stage : Stage; i : MsgIndex) : boolean;
begin
  if !stage.valid then return false; end;
  return stage.op.msg = i;
end;

-- A fragment touches the bank of its fragment number, an expire every bank
function Touches(op : Op; b : BankIndex) : boolean;
begin
  if op.kind = FRAGMENT then return BankOf(op.frag) = b; end;
  return true;
end;

function StageTouches(stage : Stage; b : BankIndex; i : MsgIndex) : boolean;
begin
  if !stage.valid then return false; end;
  return stage.op.msg = i & Touches(stage.op, b);
end;

-- The whl_ register holds a set, so a set was sent in the cycle before
function SetLast() : boolean;
begin
  if !s.whl.valid then return false; end;
  return s.whl.set;
end;

procedure MarkStale(var op : Op; m : MsgIndex);
begin
  if op.kind = EXPIRE & op.msg = m then
    op.stale := true;
  end;
end;

function WordMatches(w : Word; b : BankIndex; accepted : Holes) : boolean;
begin
  for t : BitIndex do
    if isundefined(w[t]) then return false; end;
  end;
  for t : BitIndex do
    if w[t] != (exists f : FragIndex do BankOf(f) = b & BitOf(f) = t & accepted[f] end) then
      return false;
    end;
  end;
  return true;
end;

function FragmentOffer(fsel : 0..9) : boolean;
var
  i : MsgIndex;
  f : 0..3;
  u : 0..1;
begin
  if fsel < 1 | fsel > 7 | (fsel = 7 & NUM_MSG < 2) then return false; end;
  if fsel = 7 then
    i := 1; f := 0; u := 0;
  else
    i := 0; f := (fsel - 1) / 2; u := (fsel - 1) % 2;
  end;
  if f >= NUM_FRAG then return false; end;
  if s.frag_credits = 0 | u >= s.software[i].uses then return false; end;
  if u = s.software[i].uses - 1 & s.software[i].done then return false; end;
  return s.delivered[i][f][u] = 0 | (s.delivered[i][f][u] = 1 & s.duplicates > 0);
end;

-- The control mux sent an arm of index 0 in the cycle before
function ArmJustSent() : boolean;
begin
  if !s.control.valid then return false; end;
  return s.control.op.kind = ARM & s.control.op.msg = 0;
end;

function SoftwareCanAct(action : 0..5) : boolean;
var
  i  : MsgIndex;
  sl : Slot;
begin
  if action = 0 then return true; end;
  if s.descriptor.valid then return false; end;
  if action = 5 then
    return ArmJustSent();
  end;
  if (action - 1) / 2 >= NUM_MSG then return false; end;
  i := (action - 1) / 2;
  sl := (action - 1) % 2;
  if s.software[i].phase = IDLE & s.software[i].uses = 0 then
    return sl = 0;
  end;
  return s.software[i].uses < UseLimit(i) &
         (s.software[i].phase = BASE_QUEUED | s.software[i].phase = IDLE);
end;

procedure LandWrite(var n : System; entry : StagingEntry);
var
  i : MsgIndex;
begin
  i := entry.msg;
  if n.software[i].phase != WAITING then
    error "write for a message that software does not wait on";
  end;
  assert entry.use = n.software[i].uses - 1 "write of another use";
  assert entry.base = n.software[i].base "write to the address of another use";
  assert !n.software[i].landed[entry.frag] "second write of one fragment";
  n.software[i].landed[entry.frag] := true;
end;

procedure DeliverRecord(var n : System; entry : StagingEntry);
var
  i : MsgIndex;
begin
  i := entry.msg;
  if n.software[i].phase != WAITING then
    error "record for a message that software does not wait on";
  end;
  assert entry.count = n.software[i].count "record count differs from the arm";
  assert entry.gen = (n.software[i].uses - 1) % NUM_GEN "record generation differs from the arm";
  for f : FragIndex do
    assert entry.holes[f] = (f < n.software[i].count & !n.software[i].landed[f]) "hole mask differs from the writes";
  end;
  assert entry.expired | (forall f : FragIndex do !entry.holes[f] end) "completed record with holes";
  n.software[i].phase := IDLE;
  n.software[i].done := false;
  undefine n.software[i].count;
  undefine n.software[i].slot;
  undefine n.software[i].landed;
end;

-- A bitmap word means nothing while its message is FREE, and the next arm
-- zeroes it, so any later use of these values is an error
procedure ForgetBitmap(var n : System; i : MsgIndex);
var
  k : WbChoice;
begin
  for b : BankIndex do
    undefine n.banks[b].sram[i];
    k := FindEntry(n.banks[b], i);
    if k != WB_ENTRIES then
      undefine n.banks[b].wb[k].word;
    end;
  end;
end;

-- ONE CYCLE
procedure Cycle(fsel : 0..9; action : 0..5; ready : boolean; tick : boolean);
var
  n             : System;
  fire          : boolean;
  skip          : boolean;
  main_read     : boolean;
  advance       : boolean;
  decided       : boolean;
  ctl_head      : Op;
  control_head  : boolean;
  expire_head   : boolean;
  control_idle  : boolean;
  control_read  : boolean;
  context_drain : boolean;
  control_pops  : boolean;
  acts          : boolean;
  armed_write   : boolean;
  set_now       : boolean;
  closing       : boolean;
  closing_msg   : MsgIndex;
  closing_slot  : Slot;
  state_write   : boolean;
  state_entry   : TableEntry;
  next_valid    : boolean;
  next_expire   : boolean;
  zero          : Word;
  zero_taken    : boolean;
  clear_hit     : array [BankIndex] of boolean;
  entry         : TableEntry;
  ctx           : Context;
  words         : array [BankIndex] of Word;
  draining      : array [BankIndex] of WbChoice;
  reread        : boolean;
  push          : boolean;
  pushed        : StagingEntry;
  head          : StagingEntry;
  candidate     : Op;
  candidate_ok  : boolean;
  ctl_pop       : boolean;
  hit           : boolean;
  granted       : boolean;
  staged        : 0..STAGING;
  expire_ok     : boolean;
  desc_ok       : boolean;
  pick_expire   : boolean;
  send          : boolean;
  arm_sent      : boolean;
  arm_msg       : MsgIndex;
  scan_issued   : boolean;
  set_issued    : boolean;
  value         : Row;
  busy          : boolean;
  bank_written  : array [BankIndex] of boolean;
  op            : Op;
  i             : MsgIndex;
  f             : FragIndex;
  u             : 0..1;
  b             : BankIndex;
  k             : WbChoice;
begin
  n := s;
  undefine pushed;

  -- PIPELINE CONTROL
  fire := s.issue_stage.valid & !s.hold;
  advance := !s.hold;
  decided := s.state_stage.valid & !s.hold;
  skip := false;
  if fire & s.issue_stage.op.kind = FRAGMENT then
    skip := OnMessage(s.access_stage, s.issue_stage.op.msg);
  end;
  main_read := fire & !skip;

  -- CONTROL BUFFER HEAD
  undefine ctl_head;
  control_head := false;
  expire_head := false;
  if s.ctl_buffer.size > 0 then
    ctl_head := s.ctl_buffer.entries[0];
    expire_head := ctl_head.kind = EXPIRE;
    control_head := !expire_head;
  end;

  -- CONTEXT PORT
  -- The pipeline's read goes first, then the control stage's read, which
  -- waits until the writes of the last arm or base write are done, then the
  -- drain of the write register
  control_idle := !s.write_waiting & !ClearPending() & !s.armed_waiting;
  control_read := control_head & ctl_head.kind = ARM & !s.control_reading & !main_read & control_idle;
  context_drain := s.write_waiting & !main_read & !control_read;
  if context_drain then
    n.context_sram[s.write_row] := s.write_context;
    n.write_waiting := false;
    undefine n.write_row;
    undefine n.write_context;
  end;

  -- BANK ACCESS
  -- A bank reads the AC operation's row again in every held cycle, so it
  -- drains only when neither IS fires into it nor AC waits on it
  for bb : BankIndex do
    draining[bb] := WB_ENTRIES;
    reread := false;
    if s.hold & s.access_stage.valid then
      reread := s.access_stage.read[bb];
    end;
    if s.banks[bb].drain != WB_ENTRIES then
      if !(fire & s.issue_stage.read[bb]) & !reread then
        draining[bb] := s.banks[bb].drain;
        n.banks[bb].sram[s.banks[bb].wb[draining[bb]].row] := s.banks[bb].wb[draining[bb]].word;
        n.banks[bb].wb[draining[bb]].valid := false;
        undefine n.banks[bb].wb[draining[bb]].row;
        undefine n.banks[bb].wb[draining[bb]].word;
      end;
    end;
    clear_hit[bb] := false;
    if s.clear_waiting[bb] then
      clear_hit[bb] := FindEntry(s.banks[bb], s.clear_row) != WB_ENTRIES;
      if clear_hit[bb] & draining[bb] != WB_ENTRIES then
        clear_hit[bb] := s.banks[bb].wb[draining[bb]].row != s.clear_row;
      end;
    end;
  end;

  -- STATE STAGE
  push := false;
  closing := false;
  state_write := false;
  undefine state_entry;
  for bb : BankIndex do
    bank_written[bb] := false;
  end;
  if decided then
    op := s.state_stage.op;
    i := op.msg;
    entry := s.state_stage.entry;
    assert entry = s.table[i] "state bypass gave an old state";

    switch op.kind
    case EXPIRE:
      if entry.state = ARMED then
        ctx := s.state_stage.context;
        assert ctx = s.context[i] "expire used an old context";
        if ctx.slot = op.slot then
          assert !op.stale "expire of an earlier use closed a later use";
          for bb : BankIndex do
            words[bb] := s.state_stage.word[bb];
            assert WordMatches(words[bb], bb, s.accepted[i]) "bitmap word differs from the accepted fragments";
          end;
          pushed.kind := RECORD_ONLY;
          pushed.msg := i;
          pushed.count := ctx.count;
          pushed.gen := ctx.gen;
          pushed.expired := true;
          for ff : FragIndex do
            pushed.holes[ff] := ff < ctx.count & !words[BankOf(ff)][BitOf(ff)];
          end;
          push := true;
          n.table[i].state := FREE;
          n.table[i].arrived := 0;
          state_write := true;
          ForgetBitmap(n, i);
        end;
      end;

    case FRAGMENT:
      f := op.frag;
      b := BankOf(f);
      if entry.state = ARMED then
        ctx := s.state_stage.context;
        assert ctx = s.context[i] "fragment used an old context";
        if op.gen = ctx.gen & f < ctx.count then
          words[b] := s.state_stage.word[b];
          assert WordMatches(words[b], b, s.accepted[i]) "bitmap word differs from the accepted fragments";
          if !words[b][BitOf(f)] then
            assert op.use = s.software[i].uses - 1 "fragment of an earlier use accepted";
            if draining[b] != WB_ENTRIES then
              assert s.banks[b].wb[draining[b]].row != i "row of the state stage drains";
            end;
            words[b][BitOf(f)] := true;
            n.accepted[i][f] := true;
            assert WordMatches(words[b], b, n.accepted[i]) "bitmap word after the write differs from the accepted fragments";
            WriteBuffer(n.banks[b], i, words[b]);
            bank_written[b] := true;
            pushed.kind := WRITE_ONLY;
            pushed.msg := i;
            pushed.frag := f;
            pushed.base := ctx.base;
            pushed.use := op.use;
            push := true;
            n.table[i].arrived := entry.arrived + 1;
            state_write := true;
            if entry.arrived + 1 = ctx.count then
              pushed.kind := WRITE_THEN_RECORD;
              pushed.count := ctx.count;
              pushed.gen := ctx.gen;
              pushed.expired := false;
              for ff : FragIndex do
                pushed.holes[ff] := false;
              end;
              n.table[i].state := FREE;
              n.table[i].arrived := 0;
              closing := true;
              closing_msg := i;
              closing_slot := ctx.slot;
              ForgetBitmap(n, i);
            end;
          end;
        end;
      end;

    else
      error "control operation in the pipeline";
    end;
    state_entry := n.table[i];
  end;

  -- STAGING AND OUT
  -- A closing write leaves with its record in one transfer
  if ready & s.staging.size > 0 then
    head := s.staging.entries[0];
    if head.kind != RECORD_ONLY then
      LandWrite(n, head);
    end;
    if head.kind != WRITE_ONLY then
      DeliverRecord(n, head);
    end;
    for k : 0..STAGING-1 do
      if k < STAGING-1 then
        n.staging.entries[k] := n.staging.entries[k+1];
      end;
    end;
    undefine n.staging.entries[STAGING-1];
    n.staging.size := n.staging.size - 1;
  end;
  if push then
    assert n.staging.size < STAGING "staging overflow";
    n.staging.entries[n.staging.size] := pushed;
    n.staging.size := n.staging.size + 1;
  end;
  staged := n.staging.size;

  -- ZERO WORDS
  -- A bank takes the zero word of an arm only in a cycle without a write
  -- from ST, into the entry of its row or into a free entry
  zero_taken := false;
  for t : BitIndex do
    zero[t] := false;
  end;
  for bb : BankIndex do
    if s.clear_waiting[bb] & !bank_written[bb] & (clear_hit[bb] | ClaimCount(bb) < WB_ENTRIES) then
      WriteBuffer(n.banks[bb], s.clear_row, zero);
      n.clear_waiting[bb] := false;
      zero_taken := true;
    end;
  end;

  -- CONTROL STAGE
  -- The head is decided only after a cycle in which IS, AC and ST held no
  -- operation on its message and the writes of the last arm or base write
  -- are done, and an arm only in the cycle after its base read
  control_pops := false;
  acts := false;
  if control_head & s.control_settled & (ctl_head.kind != ARM | s.control_reading) then
    control_pops := control_idle;
  end;

  if control_pops then
    i := ctl_head.msg;
    acts := s.control_state = FREE;
    if ctl_head.kind = BASE_WRITE & acts & s.table[i].state = ARMED then
      error "base write accepted while its message is ARMED";
    end;
    assert s.control_state = s.table[i].state "control stage decided on an old state";
    if !acts & ctl_head.kind = ARM then
      error "arm for an ARMED message";
    end;
    if acts then
      if ctl_head.kind = BASE_WRITE then
        ctx.base := ctl_head.base;
        ctx.count := 1;
        ctx.slot := 0;
        ctx.gen := 0;
      else
        ctx := s.control_context;
        assert !isundefined(ctx.base) "arm ahead of its base write";
        assert ctx.base = s.context[i].base "arm took an old base";
        ctx.count := ctl_head.count;
        ctx.slot := ctl_head.slot;
        ctx.gen := ctl_head.gen;
        for bb : BankIndex do
          n.clear_waiting[bb] := true;
        end;
        n.armed_waiting := true;
        n.clear_row := i;
        n.armed_slot := ctl_head.slot;
        for ff : FragIndex do
          n.accepted[i][ff] := false;
        end;
        n.software[i].base := ctx.base;
      end;
      n.write_waiting := true;
      n.write_row := i;
      n.write_context := ctx;
      n.context[i] := ctx;
    end;
    n.control_settled := false;
    n.control_reading := false;
  else
    n.control_settled := control_head;
    if CONTROL_WAITS_FOR_PIPELINE & control_head then
      if OnMessage(s.issue_stage, ctl_head.msg) | OnMessage(s.access_stage, ctl_head.msg) |
         OnMessage(s.state_stage, ctl_head.msg) then
        n.control_settled := false;
      end;
    end;
    n.control_reading := control_read;
  end;
  undefine n.control_context;
  if control_read then
    n.control_context := s.context_sram[ctl_head.msg];
    undefine n.control_context.count;
    undefine n.control_context.slot;
    undefine n.control_context.gen;
  end;

  -- FLAG AND SET OF AN ARM
  -- Sets stay two cycles apart. The model has no early expire, and the set
  -- of the last arm has left before the next arm is decided, so the set
  -- must leave in the cycle after its decision
  armed_write := s.armed_waiting & !SetLast();
  if !ARM_FLAG_PORT & state_write then
    armed_write := false;
  end;
  assert !s.armed_waiting | armed_write "arm's wheel set not sent in the cycle after its decision";
  if armed_write then
    if state_write then
      assert s.state_stage.op.msg != s.clear_row "arm's flag meets a state write of its row";
    end;
    assert s.table[s.clear_row].state = FREE & s.table[s.clear_row].arrived = 0 "arm's flag on a row that is not FREE with arrived 0";
    n.table[s.clear_row].state := ARMED;
    n.armed_waiting := false;
    undefine n.armed_slot;
  end;
  if !n.armed_waiting & forall bb : BankIndex do !n.clear_waiting[bb] end then
    undefine n.clear_row;
  end;

  -- HEAD STATE REGISTER
  undefine n.control_state;
  if control_head & !control_pops then
    if CONTROL_STATE_TAKES_WRITES then
      n.control_state := n.table[ctl_head.msg].state;
    else
      n.control_state := s.table[ctl_head.msg].state;
    end;
  end;

  -- WHEEL REQUESTS
  -- An arm's set that meets a closing clear is sent and the clear dropped
  set_now := armed_write;
  n.whl.valid := set_now | closing;
  undefine n.whl.set;
  undefine n.whl.msg;
  undefine n.whl.slot;
  if armed_write then
    n.whl.set := true;
    n.whl.msg := s.clear_row;
    n.whl.slot := s.armed_slot;
  elsif closing then
    n.whl.set := false;
    n.whl.msg := closing_msg;
    n.whl.slot := closing_slot;
  end;

  -- STAGE MOVES
  if advance then
    if s.access_stage.valid then
      n.state_stage := s.access_stage;
      undefine n.state_stage.skipped;
      i := s.access_stage.op.msg;
      if decided & s.state_stage.op.msg = i then
        n.state_stage.entry := state_entry;
      else
        n.state_stage.entry := s.table[i];
      end;
      if s.access_stage.skipped then
        n.state_stage.context := s.state_stage.context;
      end;
      for bb : BankIndex do
        k := FindEntry(s.banks[bb], i);
        if decided & bank_written[bb] & s.state_stage.op.msg = i then
          n.state_stage.word[bb] := n.banks[bb].wb[FindEntry(n.banks[bb], i)].word;
        elsif k != WB_ENTRIES then
          n.state_stage.word[bb] := s.banks[bb].wb[k].word;
        elsif !s.access_stage.read[bb] then
          undefine n.state_stage.word[bb];
        end;
      end;
    else
      undefine n.state_stage;
      n.state_stage.valid := false;
    end;
    if fire then
      n.access_stage := s.issue_stage;
      i := s.issue_stage.op.msg;
      n.access_stage.skipped := skip;
      if skip then
        undefine n.access_stage.context;
      else
        n.access_stage.context := s.context_sram[i];
      end;
      for bb : BankIndex do
        if s.issue_stage.read[bb] then
          n.access_stage.word[bb] := s.banks[bb].sram[i];
        end;
      end;
    else
      undefine n.access_stage;
      n.access_stage.valid := false;
    end;
  end;
  if fire then
    undefine n.issue_stage;
    n.issue_stage.valid := false;
  end;

  -- HOLD
  -- Staging full after this edge, or a set in this cycle with an expire
  -- that would decide next
  if advance then
    next_valid := s.access_stage.valid;
    next_expire := next_valid & s.access_stage.op.kind = EXPIRE;
  else
    next_valid := s.state_stage.valid;
    next_expire := next_valid & s.state_stage.op.kind = EXPIRE;
  end;
  n.hold := next_valid & (staged = STAGING | (set_now & next_expire));

  -- ISSUE
  -- An expire at the control buffer head goes ahead of the fragment head
  n.frag_credit := false;
  n.ctl_credit := false;
  ctl_pop := control_pops;
  undefine candidate;
  candidate_ok := false;
  if expire_head then
    candidate := ctl_head;
    i := candidate.msg;
    candidate_ok := !s.armed_waiting | armed_write;
    if s.write_waiting then
      if s.write_row = i then candidate_ok := false; end;
    end;
    if ClearPending() then
      if s.clear_row = i then candidate_ok := false; end;
    end;
  elsif s.frag_buffer.size > 0 then
    candidate := s.frag_buffer.entries[0];
    i := candidate.msg;
    candidate_ok := true;
    if FRAGMENT_WAITS_FOR_CONTROL & control_head then
      if ctl_head.msg = i then candidate_ok := false; end;
    end;
    if FRAGMENT_WAITS_FOR_WRITE & s.write_waiting then
      if s.write_row = i then candidate_ok := false; end;
    end;
    if FRAGMENT_WAITS_FOR_ZERO & (ClearPending() | s.armed_waiting) then
      if s.clear_row = i then candidate_ok := false; end;
    end;
  end;
  if (!s.issue_stage.valid | fire) & candidate_ok then
    granted := true;
    for bb : BankIndex do
      hit := FindEntry(s.banks[bb], i) != WB_ENTRIES;
      if hit & draining[bb] != WB_ENTRIES then
        hit := s.banks[bb].wb[draining[bb]].row != i;
      end;
      n.issue_stage.read[bb] := false;
      n.issue_stage.claim[bb] := false;
      if candidate.kind = FRAGMENT then
        if bb = BankOf(candidate.frag) & !hit then
          n.issue_stage.read[bb] := true;
          n.issue_stage.claim[bb] := true;
        end;
      else
        n.issue_stage.read[bb] := !hit;
      end;
      if n.issue_stage.claim[bb] &
         ClaimCount(bb) + (s.clear_waiting[bb] & !clear_hit[bb] ? 1 : 0) >= WB_ENTRIES then
        granted := false;
      end;
    end;
    if granted then
      n.issue_stage.valid := true;
      n.issue_stage.op := candidate;
      undefine n.issue_stage.skipped;
      undefine n.issue_stage.context;
      undefine n.issue_stage.word;
      undefine n.issue_stage.entry;
      if expire_head then
        ctl_pop := true;
      else
        for k : 0..FRAG_CREDITS-1 do
          if k < FRAG_CREDITS-1 then
            n.frag_buffer.entries[k] := n.frag_buffer.entries[k+1];
          end;
        end;
        undefine n.frag_buffer.entries[FRAG_CREDITS-1];
        n.frag_buffer.size := n.frag_buffer.size - 1;
        n.frag_credit := true;
      end;
    else
      undefine n.issue_stage;
      n.issue_stage.valid := false;
    end;
  end;
  if ctl_pop then
    for k : 0..CTL_CREDITS-1 do
      if k < CTL_CREDITS-1 then
        n.ctl_buffer.entries[k] := n.ctl_buffer.entries[k+1];
      end;
    end;
    undefine n.ctl_buffer.entries[CTL_CREDITS-1];
    n.ctl_buffer.size := n.ctl_buffer.size - 1;
    n.ctl_credit := true;
  end;

  -- PROGRESS
  if n.frag_credit | n.ctl_credit | decided | (ready & s.staging.size > 0) | context_drain | zero_taken |
     armed_write |
     (s.frag_buffer.size = 0 & s.ctl_buffer.size = 0 & !s.issue_stage.valid &
      !s.access_stage.valid & !s.state_stage.valid & !s.write_waiting & !ClearPending() &
      !s.armed_waiting) then
    n.stalled := 0;
  elsif s.staging.size < STAGING then
    assert s.stalled + 1 < STALL_LIMIT "lane pipeline makes no progress";
    n.stalled := s.stalled + 1;
  end;

  -- EVENTS
  -- Each must be reached or the run fails. One that needs ticks or a second
  -- message index counts as reached in a run without them.
  cover "control read waits for a pipeline read"
    control_head & ctl_head.kind = ARM & !s.control_reading & control_idle & main_read;
  cover "control read waits for the write register"
    control_head & ctl_head.kind = ARM & !s.control_reading & s.write_waiting;
  cover "arm waits for its message to leave the pipeline"
    control_head & ctl_head.kind = ARM & s.control_reading & !s.control_settled;
  cover "fragment waits for a control operation of its message"
    !expire_head & s.frag_buffer.size > 0 & control_head & ctl_head.msg = s.frag_buffer.entries[0].msg;
  cover "base write rejected behind an arm" control_pops & ctl_head.kind = BASE_WRITE & !acts;
  cover "base write decided in the cycle after its arm's set"
    control_pops & ctl_head.kind = BASE_WRITE & SetLast() & s.whl.msg = ctl_head.msg;
  cover "fragment skips its context read" skip;
  cover "fragment skips its context read behind an expire"
    !TICKS | (skip & s.access_stage.op.kind = EXPIRE);
  cover "expire goes ahead of a fragment" !TICKS | (expire_head & ctl_pop & s.frag_buffer.size > 0);
  cover "expire waits for an arm's flag" !TICKS | (expire_head & s.armed_waiting);
  cover "zero word into the entry of its row"
    !TICKS | (exists bb : BankIndex do s.clear_waiting[bb] & !n.clear_waiting[bb] & clear_hit[bb] end);
  cover "fragment issues beside a control operation of another message"
    NUM_MSG = 1 | (n.frag_credit & control_head & ctl_head.msg != candidate.msg);
  cover "context drain waits for a pipeline read" NUM_MSG = 1 | (s.write_waiting & main_read);
  cover "zero word waits for a write from ST"
    NUM_MSG = 1 | (exists bb : BankIndex do s.clear_waiting[bb] & bank_written[bb] end);
  cover "fragment waits for zero words alone"
    NUM_MSG = 1 | (s.frag_buffer.size > 0 & !expire_head & candidate.kind = FRAGMENT & !candidate_ok &
                   !(control_head & ctl_head.msg = candidate.msg) &
                   !(s.write_waiting & s.write_row = candidate.msg));
  cover "arm's flag beside a state write of another message" NUM_MSG = 1 | (armed_write & state_write);
  cover "closing clear dropped beside an arm's set" NUM_MSG = 1 | (armed_write & closing);

  -- DRAIN CHOICE FOR THE NEXT CYCLE
  -- A fragment keeps only the bank of its fragment number from draining its row
  for bb : BankIndex do
    n.banks[bb].drain := WB_ENTRIES;
    for kk : WbIndex do
      if n.banks[bb].drain = WB_ENTRIES & s.banks[bb].wb[kk].valid & kk != draining[bb] then
        i := s.banks[bb].wb[kk].row;
        busy := StageTouches(s.issue_stage, bb, i) | StageTouches(s.access_stage, bb, i) |
                StageTouches(s.state_stage, bb, i);
        if s.frag_buffer.size > 0 then
          if s.frag_buffer.entries[0].msg = i & Touches(s.frag_buffer.entries[0], bb) then busy := true; end;
        end;
        if s.ctl_buffer.size > 0 then
          if s.ctl_buffer.entries[0].msg = i then busy := true; end;
        end;
        if !busy then
          n.banks[bb].drain := kk;
        end;
      end;
    end;
  end;

  -- INPUT BUFFERS
  if s.station.valid then
    assert n.ctl_buffer.size < CTL_CREDITS "control buffer overflow";
    n.ctl_buffer.entries[n.ctl_buffer.size] := s.station.op;
    n.ctl_buffer.size := n.ctl_buffer.size + 1;
  end;
  n.frag_return := s.frag_credit;
  n.frag_credits := s.frag_credits + (s.frag_return ? 1 : 0);
  if FragmentOffer(fsel) then
    if fsel = 7 then
      i := 1; f := 0; u := 0;
    else
      i := 0; f := (fsel - 1) / 2; u := (fsel - 1) % 2;
    end;
    if s.delivered[i][f][u] = 1 then
      n.duplicates := n.duplicates - 1;
    end;
    n.delivered[i][f][u] := s.delivered[i][f][u] + 1;
    n.frag_credits := n.frag_credits - 1;
    assert n.frag_buffer.size < FRAG_CREDITS "fragment buffer overflow";
    undefine op;
    op.kind := FRAGMENT;
    op.msg := i;
    op.frag := f;
    op.gen := u % NUM_GEN;
    op.use := u;
    n.frag_buffer.entries[n.frag_buffer.size] := op;
    n.frag_buffer.size := n.frag_buffer.size + 1;
  end;
  if fsel = 8 | fsel = 9 then
    n.software[fsel - 8].done := true;
  end;

  -- CONTROL MUX
  expire_ok := !RowEmpty(s.walk);
  desc_ok := s.descriptor.valid;
  if desc_ok & ARM_WAITS_FOR_WALK then
    if s.descriptor.op.kind = ARM then
      if s.walk[s.descriptor.op.msg] then desc_ok := false; end;
      if s.data_stage.valid then
        if s.data_stage.kind = SEQ_SCAN then desc_ok := false; end;
      end;
    end;
  end;
  pick_expire := expire_ok & (!desc_ok | !s.last_expire);
  send := s.ctl_credits > 0 & (expire_ok | desc_ok);
  arm_sent := false;
  n.station := s.control;
  n.ctl_return := s.ctl_credit;
  n.ctl_credits := s.ctl_credits - (send ? 1 : 0) + (s.ctl_return ? 1 : 0);
  undefine n.control;
  n.control.valid := false;
  if send then
    n.last_expire := pick_expire;
    n.control.valid := true;
    if pick_expire then
      i := LowestSet(s.walk);
      undefine op;
      op.kind := EXPIRE;
      op.msg := i;
      op.slot := s.walk_row;
      op.stale := s.walk_stale[i];
      n.control.op := op;
      n.walk[i] := false;
      n.walk_stale[i] := false;
      if RowEmpty(n.walk) then
        undefine n.walk_row;
      end;
    else
      n.control.op := s.descriptor.op;
      undefine n.descriptor;
      n.descriptor.valid := false;
      if s.descriptor.op.kind = ARM then
        arm_sent := true;
        arm_msg := s.descriptor.op.msg;
      end;
    end;
  end;

  -- SEQUENCER WRITE AND DATA STAGES
  undefine n.write_stage;
  n.write_stage.valid := false;
  if s.write_stage.valid then
    n.wheel[s.write_stage.row] := s.write_stage.value;
  end;
  if s.data_stage.valid then
    value := s.data_stage.value;
    if s.write_stage.valid then
      if s.write_stage.row = s.data_stage.row then
        value := s.write_stage.value;
      end;
    end;
    n.write_stage.valid := true;
    n.write_stage.kind := s.data_stage.kind;
    n.write_stage.row := s.data_stage.row;
    if s.data_stage.kind = SEQ_SCAN then
      for m : MsgIndex do
        n.walk[m] := value[m];
        n.walk_stale[m] := value[m] & s.data_stage.stale[m];
        n.write_stage.value[m] := false;
      end;
      if !RowEmpty(value) then
        n.walk_row := s.data_stage.row;
      end;
    else
      n.write_stage.msg := s.data_stage.msg;
      n.write_stage.value := value;
      n.write_stage.value[s.data_stage.msg] := s.data_stage.kind = SEQ_SET;
    end;
  end;

  -- SEQUENCER ISSUE
  undefine n.data_stage;
  n.data_stage.valid := false;
  scan_issued := false;
  set_issued := false;
  if s.clear_size > 0 then
    if s.clear_queue[0].cancelled then
      undefine n.clear_queue[0];
      n.clear_size := 0;
    end;
  end;
  if !s.write_stage.valid then
    if s.set_size > 0 then
      n.data_stage.valid := true;
      n.data_stage.kind := SEQ_SET;
      n.data_stage.row := s.set_queue[0].slot;
      n.data_stage.msg := s.set_queue[0].msg;
      set_issued := true;
    elsif (tick | s.ticks_owed > 0) & RowEmpty(s.walk) &
          !(s.data_stage.valid & s.data_stage.kind = SEQ_SCAN) then
      n.data_stage.valid := true;
      n.data_stage.kind := SEQ_SCAN;
      n.data_stage.row := s.scan_row;
      for m : MsgIndex do
        n.data_stage.stale[m] := false;
      end;
      n.scan_row := (s.scan_row + 1) % NUM_SLOT;
      scan_issued := true;
    elsif s.clear_size > 0 then
      if !s.clear_queue[0].cancelled then
        n.data_stage.valid := true;
        n.data_stage.kind := SEQ_CLEAR;
        n.data_stage.row := s.clear_queue[0].slot;
        n.data_stage.msg := s.clear_queue[0].msg;
        undefine n.clear_queue[0];
        n.clear_size := 0;
      end;
    end;
    if n.data_stage.valid then
      n.data_stage.value := s.wheel[n.data_stage.row];
    end;
  end;
  if set_issued then
    for k : 0..SET_DEPTH-1 do
      if k < SET_DEPTH-1 then
        n.set_queue[k] := n.set_queue[k+1];
      end;
    end;
    undefine n.set_queue[SET_DEPTH-1];
    n.set_size := n.set_size - 1;
  end;
  n.ticks_owed := s.ticks_owed + (tick ? 1 : 0) - (scan_issued ? 1 : 0);

  -- WHEEL REQUEST STATION AND QUEUES
  n.whl_station := s.whl;
  if s.whl_station.valid then
    if s.whl_station.set then
      assert n.set_size < SET_DEPTH "wheel set meets a full queue";
      n.set_queue[n.set_size].msg := s.whl_station.msg;
      n.set_queue[n.set_size].slot := s.whl_station.slot;
      n.set_size := n.set_size + 1;
      if n.clear_size > 0 then
        if n.clear_queue[0].msg = s.whl_station.msg & n.clear_queue[0].slot = s.whl_station.slot then
          n.clear_queue[0].cancelled := true;
        end;
      end;
    elsif s.clear_size < CLEAR_DEPTH then
      n.clear_queue[n.clear_size].msg := s.whl_station.msg;
      n.clear_queue[n.clear_size].slot := s.whl_station.slot;
      n.clear_queue[n.clear_size].cancelled := false;
      n.clear_size := n.clear_size + 1;
    end;
  end;

  -- SOFTWARE
  -- Software may write the base of index 0 again right behind each of its
  -- arms, which the lane must reject
  if action = 5 then
    undefine op;
    op.kind := BASE_WRITE;
    op.msg := 0;
    op.base := 1 % NUM_BASE;
    n.descriptor.valid := true;
    n.descriptor.op := op;
  elsif action > 0 then
    i := (action - 1) / 2;
    undefine op;
    op.msg := i;
    if s.software[i].phase = IDLE & s.software[i].uses = 0 then
      op.kind := BASE_WRITE;
      op.base := i % NUM_BASE;
      n.software[i].phase := BASE_QUEUED;
    else
      op.kind := ARM;
      op.count := CountOf(i);
      op.slot := (action - 1) % 2;
      op.gen := s.software[i].uses % NUM_GEN;
      n.software[i].phase := WAITING;
      n.software[i].uses := s.software[i].uses + 1;
      n.software[i].count := CountOf(i);
      n.software[i].slot := op.slot;
      n.software[i].done := false;
      for ff : FragIndex do
        n.software[i].landed[ff] := false;
      end;
    end;
    n.descriptor.valid := true;
    n.descriptor.op := op;
  end;

  -- The arm has just been sent, so every expire of its index that a scan
  -- issued before this cycle has read belongs to an earlier use
  if arm_sent then
    n.walk_stale[arm_msg] := n.walk_stale[arm_msg] | n.walk[arm_msg];
    if n.station.valid then MarkStale(n.station.op, arm_msg); end;
    for k : 0..CTL_CREDITS-1 do
      if k < n.ctl_buffer.size then MarkStale(n.ctl_buffer.entries[k], arm_msg); end;
    end;
    if n.issue_stage.valid then MarkStale(n.issue_stage.op, arm_msg); end;
    if n.access_stage.valid then MarkStale(n.access_stage.op, arm_msg); end;
    if n.state_stage.valid then MarkStale(n.state_stage.op, arm_msg); end;
  end;

  s := n;
end;

startstate "reset"
begin
  undefine s;

  s.frag_buffer.size := 0;
  s.ctl_buffer.size := 0;
  s.issue_stage.valid := false;
  s.access_stage.valid := false;
  s.state_stage.valid := false;
  s.hold := false;
  s.write_waiting := false;
  for i : MsgIndex do
    s.table[i].state := FREE;
    s.table[i].arrived := 0;
  end;
  for bb : BankIndex do
    for k : WbIndex do
      s.banks[bb].wb[k].valid := false;
    end;
    s.banks[bb].drain := WB_ENTRIES;
    s.clear_waiting[bb] := false;
  end;
  s.staging.size := 0;
  s.whl.valid := false;
  s.frag_credit := false;
  s.ctl_credit := false;
  s.control_settled := false;
  s.control_reading := false;
  s.armed_waiting := false;

  s.frag_credits := FRAG_CREDITS;
  s.frag_return := false;
  s.ctl_credits := CTL_CREDITS;
  s.ctl_return := false;
  s.last_expire := false;
  s.control.valid := false;
  s.station.valid := false;
  s.whl_station.valid := false;
  s.set_size := 0;
  s.clear_size := 0;
  s.data_stage.valid := false;
  s.write_stage.valid := false;
  s.scan_row := 0;
  s.ticks_owed := 0;
  for i : MsgIndex do
    for r : Slot do
      s.wheel[r][i] := false;
    end;
    s.walk[i] := false;
    s.walk_stale[i] := false;
  end;
  s.descriptor.valid := false;

  for i : MsgIndex do
    s.software[i].phase := IDLE;
    s.software[i].uses := 0;
    s.software[i].done := false;
    for f : FragIndex do
      s.accepted[i][f] := false;
      for u : Use do
        s.delivered[i][f][u] := 0;
      end;
    end;
  end;
  s.duplicates := DUPLICATES;
  s.stalled := 0;
end;

-- Ticks matter only while a message is armed or a wheel bit is set
function WheelBusy() : boolean;
begin
  return (exists i : MsgIndex do s.table[i].state = ARMED end) |
         (exists r : Slot do !RowEmpty(s.wheel[r]) end);
end;

-- Each firing is one core_clk cycle. At most one of a fragment offer, a
-- software descriptor and a tick arrives in it, with out_ready free
ruleset fsel : 0..9; action : 0..5; ready : boolean; tick : boolean do
  rule "cycle"
    (fsel = 0 | FragmentOffer(fsel) |
     ((fsel = 8 | fsel = 9) & fsel - 8 < NUM_MSG & s.software[fsel - 8].phase = WAITING & !s.software[fsel - 8].done)) &
    SoftwareCanAct(action) &
    (!ready | s.staging.size > 0) &
    (!tick | (TICKS & s.ticks_owed = 0 & WheelBusy())) &
    (fsel = 0 | action = 0) & (!tick | (fsel = 0 & action = 0))
  ==>
  begin
    Cycle(fsel, action, ready, tick);
  end;
end;
