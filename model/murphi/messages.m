-- Message protocol of one Mallorca-RXP lane, its wheel memory and the host

const
  NUM_MSG      : 2;  -- message indices of the lane
  NUM_FRAG     : 2;  -- fragment count of index 0, index 1 has one fragment
  NUM_GEN      : 2;  -- generation values
  NUM_USE      : 2;  -- arms of index 0 over the run, index 1 is armed once
  NUM_BASE     : 2;  -- base values software can write
  NUM_SLOT     : 2;  -- wheel rows
  NUM_REV      : 3;  -- revolutions, counted modulo this
  EARLY_REVS   : 1;  -- an armed revolution 1 to this many ahead marks an expire early
  MAX_OWED     : 1;  -- ticks the scanner can owe
  MAX_WAIT     : 3;  -- MAX_OWED + NUM_SLOT, scans up to and including a deadline's
  DESC_DEPTH   : 1;  -- APB descriptor queue
  CTL_DEPTH    : 2;  -- control bus and lane control buffer
  WHEEL_DEPTH  : 1;  -- wheel sequencer request queue
  OUT_DEPTH    : 2;  -- staging and out_ bus
  MAX_COPIES   : 2;  -- copies of one fragment in the network
  DUPLICATES   : 0;  -- duplicates the network makes; one more with revolutions runs past five minutes

  -- An arm of index m is not sent while the scanner still holds an expire
  -- of m from a row it has already read. Without this an expire read before
  -- a re-arm can reach the lane after it and close the new use.
  ARM_WAITS_FOR_WALK : true;

  -- An arm carries the revolution of its deadline and an expire that of its
  -- scan. Without the check a scanner that owes ticks can read the row of a
  -- new arm a revolution before its deadline and close it early.
  -- Revolutions are kept relative to the scanner's, so every one held is
  -- moved back by one when the scanner wraps, and the scanner's own is zero.
  REVOLUTION_CHECK : true;

type
  MsgIndex  : 0..NUM_MSG-1;
  FragIndex : 0..NUM_FRAG-1;
  FragCount : 1..NUM_FRAG;
  Gen       : 0..NUM_GEN-1;
  Use       : 0..NUM_USE-1;
  UseCount  : 0..NUM_USE;
  Base      : 0..NUM_BASE-1;
  Slot      : 0..NUM_SLOT-1;
  Rev       : 0..NUM_REV-1;
  Wait      : 0..MAX_WAIT;
  Copies    : 0..MAX_COPIES;
  Bitmap    : array [FragIndex] of boolean;

  -- LANE STATE
  MsgState : enum { FREE, ARMED };

  Message : record
    state  : MsgState;
    base   : Base;
    count  : FragCount;  -- undefined while FREE
    slot   : Slot;       -- undefined while FREE
    rev    : Rev;        -- undefined while FREE
    gen    : Gen;        -- undefined while FREE
    bitmap : Bitmap;     -- undefined while FREE
  end;

  -- CONTROL BUS
  CtlKind : enum { BASE_WRITE, ARM, EXPIRE };

  CtlOp : record
    kind  : CtlKind;
    msg   : MsgIndex;
    base  : Base;       -- base write only
    count : FragCount;  -- arm only
    slot  : Slot;       -- arm and expire
    rev   : Rev;        -- arm and expire
    gen   : Gen;        -- arm only
    stale : boolean;    -- check only: expire read before the arm of a later use
    due   : boolean;    -- check only: expire read at or after its use's deadline
  end;

  DescQueue : record
    size    : 0..DESC_DEPTH;
    entries : array [0..DESC_DEPTH-1] of CtlOp;
  end;

  CtlQueue : record
    size    : 0..CTL_DEPTH;
    entries : array [0..CTL_DEPTH-1] of CtlOp;
  end;

  -- WHEEL
  WheelRequest : record
    set  : boolean;
    msg  : MsgIndex;
    slot : Slot;
  end;

  WheelQueue : record
    size    : 0..WHEEL_DEPTH;
    entries : array [0..WHEEL_DEPTH-1] of WheelRequest;
  end;

  -- OUT BUS
  OutKind : enum { WRITE_REQUEST, COMPLETION_RECORD };

  OutEntry : record
    kind    : OutKind;
    msg     : MsgIndex;
    frag    : FragIndex;  -- write only
    base    : Base;       -- write only
    use     : Use;        -- check only: use of the fragment written
    holes   : Bitmap;     -- record only
    count   : FragCount;  -- record only
    gen     : Gen;        -- record only
    expired : boolean;    -- record only
  end;

  OutQueue : record
    size    : 0..OUT_DEPTH;
    entries : array [0..OUT_DEPTH-1] of OutEntry;
  end;

  -- SOFTWARE
  SoftwarePhase : enum { IDLE, BASE_QUEUED, WAITING };

  Software : record
    phase  : SoftwarePhase;
    uses   : UseCount;   -- arms issued
    base   : Base;       -- base of the current use
    count  : FragCount;
    slot   : Slot;
    wait   : Wait;       -- check only: scans up to the deadline's, from the arm's send
    sent   : Bitmap;     -- fragments the far end has sent in this use
    landed : Bitmap;     -- writes of this use that reached memory
  end;

var
  lane         : array [MsgIndex] of Message;
  desc         : DescQueue;
  ctl          : CtlQueue;
  wheel        : array [Slot] of array [MsgIndex] of boolean;
  wheel_queue  : WheelQueue;
  ticks_owed   : 0..MAX_OWED;
  scan_row     : Slot;
  walk         : array [MsgIndex] of boolean;
  walk_stale   : array [MsgIndex] of boolean;
  walk_row     : Slot;  -- undefined while the walk is empty
  walk_rev     : Rev;   -- undefined while the walk is empty
  out          : OutQueue;
  network      : array [MsgIndex] of array [FragIndex] of array [Use] of Copies;
  duplicates   : 0..DUPLICATES;
  software     : array [MsgIndex] of Software;
  ctl_rejected : boolean;

-- QUEUE HELPERS
procedure DescPush(op : CtlOp);
begin
  desc.entries[desc.size] := op;
  desc.size := desc.size + 1;
end;

procedure DescPop();
begin
  for k : 0..DESC_DEPTH-1 do
    if k < DESC_DEPTH-1 then
      desc.entries[k] := desc.entries[k+1];
    end;
  end;
  undefine desc.entries[DESC_DEPTH-1];
  desc.size := desc.size - 1;
end;

procedure CtlPush(op : CtlOp);
begin
  ctl.entries[ctl.size] := op;
  ctl.size := ctl.size + 1;
end;

procedure CtlPop();
begin
  for k : 0..CTL_DEPTH-1 do
    if k < CTL_DEPTH-1 then
      ctl.entries[k] := ctl.entries[k+1];
    end;
  end;
  undefine ctl.entries[CTL_DEPTH-1];
  ctl.size := ctl.size - 1;
end;

procedure OutPush(entry : OutEntry);
begin
  out.entries[out.size] := entry;
  out.size := out.size + 1;
end;

procedure OutPop();
begin
  for k : 0..OUT_DEPTH-1 do
    if k < OUT_DEPTH-1 then
      out.entries[k] := out.entries[k+1];
    end;
  end;
  undefine out.entries[OUT_DEPTH-1];
  out.size := out.size - 1;
end;

-- A clear only saves a needless expire, so it is dropped when the queue is full
procedure WheelRequestPush(set : boolean; msg : MsgIndex; slot : Slot);
begin
  if wheel_queue.size < WHEEL_DEPTH then
    wheel_queue.entries[wheel_queue.size].set := set;
    wheel_queue.entries[wheel_queue.size].msg := msg;
    wheel_queue.entries[wheel_queue.size].slot := slot;
    wheel_queue.size := wheel_queue.size + 1;
  else
    assert !set "wheel set dropped";
  end;
end;

procedure WheelRequestPop();
begin
  for k : 0..WHEEL_DEPTH-1 do
    if k < WHEEL_DEPTH-1 then
      wheel_queue.entries[k] := wheel_queue.entries[k+1];
    end;
  end;
  undefine wheel_queue.entries[WHEEL_DEPTH-1];
  wheel_queue.size := wheel_queue.size - 1;
end;

function UseLimit(i : MsgIndex) : UseCount;
begin
  if i = 0 then
    return NUM_USE;
  end;
  return 1;
end;

function CountOf(i : MsgIndex) : FragCount;
begin
  if i = 0 then
    return NUM_FRAG;
  end;
  return 1;
end;

function WalkEmpty() : boolean;
begin
  return forall i : MsgIndex do !walk[i] end;
end;

-- The scanner starts a revolution, so every revolution held moves back by one
procedure NextRevolution();
begin
  for i : MsgIndex do
    if lane[i].state = ARMED then
      lane[i].rev := (lane[i].rev + NUM_REV - 1) % NUM_REV;
    end;
  end;
  for k : 0..CTL_DEPTH-1 do
    if k < ctl.size then
      if ctl.entries[k].kind != BASE_WRITE then
        ctl.entries[k].rev := (ctl.entries[k].rev + NUM_REV - 1) % NUM_REV;
      end;
    end;
  end;
  if !WalkEmpty() then
    walk_rev := (walk_rev + NUM_REV - 1) % NUM_REV;
  end;
end;

-- LANE DECISIONS
procedure CloseMessage(i : MsgIndex; expired : boolean);
var
  entry : OutEntry;
begin
  entry.kind := COMPLETION_RECORD;
  entry.msg := i;
  entry.count := lane[i].count;
  entry.gen := lane[i].gen;
  entry.expired := expired;
  for f : FragIndex do
    entry.holes[f] := f < lane[i].count & !lane[i].bitmap[f];
  end;
  OutPush(entry);

  lane[i].state := FREE;
  undefine lane[i].count;
  undefine lane[i].slot;
  undefine lane[i].rev;
  undefine lane[i].gen;
  undefine lane[i].bitmap;
end;

function Early(armed : Rev; scanned : Rev) : boolean;
begin
  return REVOLUTION_CHECK & (armed + NUM_REV - scanned) % NUM_REV >= 1 &
         (armed + NUM_REV - scanned) % NUM_REV <= EARLY_REVS;
end;

-- Fragment (index, frag, generation), with the use that sent it for the checks
procedure LaneFragment(i : MsgIndex; f : FragIndex; u : Use);
var
  entry : OutEntry;
  g     : Gen;
begin
  g := u % NUM_GEN;
  if lane[i].state = FREE then
    return;  -- DROP_UNARMED
  end;
  if g != lane[i].gen then
    return;  -- DROP_STALE
  end;
  if f >= lane[i].count then
    return;  -- DROP_RANGE
  end;
  if lane[i].bitmap[f] then
    return;  -- DROP_DUPLICATE
  end;

  assert u = software[i].uses - 1 "fragment of an earlier use accepted";

  lane[i].bitmap[f] := true;
  entry.kind := WRITE_REQUEST;
  entry.msg := i;
  entry.frag := f;
  entry.base := lane[i].base;
  entry.use := u;
  OutPush(entry);

  if forall k : FragIndex do k >= lane[i].count | lane[i].bitmap[k] end then
    WheelRequestPush(false, i, lane[i].slot);
    CloseMessage(i, false);
  end;
end;

procedure LaneControl(op : CtlOp);
var
  i : MsgIndex;
begin
  i := op.msg;
  switch op.kind
  case BASE_WRITE:
    if lane[i].state = ARMED then
      ctl_rejected := true;
    else
      lane[i].base := op.base;
    end;

  case ARM:
    if lane[i].state = ARMED then
      ctl_rejected := true;
    else
      assert !isundefined(lane[i].base) "arm ahead of its base write";
      lane[i].state := ARMED;
      lane[i].count := op.count;
      lane[i].slot := op.slot;
      lane[i].rev := op.rev;
      lane[i].gen := op.gen;
      for f : FragIndex do
        lane[i].bitmap[f] := false;
      end;
      WheelRequestPush(true, i, op.slot);
    end;

  case EXPIRE:
    if lane[i].state = ARMED & lane[i].slot = op.slot then
      if Early(lane[i].rev, op.rev) then
        WheelRequestPush(true, i, op.slot);
      else
        assert !op.stale "expire of an earlier use closed a later use";
        assert op.due "expire closed a message before its deadline";
        CloseMessage(i, true);
      end;
    end;
  end;
end;

-- Room the lane needs before it takes an op, so that it holds instead of losing output
function FragmentRoom(i : MsgIndex; f : FragIndex; u : Use) : 0..2;
begin
  if lane[i].state = FREE then return 0; end;
  if u % NUM_GEN != lane[i].gen then return 0; end;
  if f >= lane[i].count then return 0; end;
  if lane[i].bitmap[f] then return 0; end;
  if forall k : FragIndex do k = f | k >= lane[i].count | lane[i].bitmap[k] end then
    return 2;
  end;
  return 1;
end;

function ControlRoomOk(op : CtlOp) : boolean;
begin
  switch op.kind
  case ARM:
    return lane[op.msg].state = ARMED | wheel_queue.size < WHEEL_DEPTH;
  case EXPIRE:
    if lane[op.msg].state = ARMED & lane[op.msg].slot = op.slot & Early(lane[op.msg].rev, op.rev) then
      return wheel_queue.size < WHEEL_DEPTH;
    end;
    return out.size < OUT_DEPTH;
  else
    return true;
  end;
end;

startstate "reset"
begin
  for i : MsgIndex do
    lane[i].state := FREE;
    undefine lane[i].base;
    undefine lane[i].count;
    undefine lane[i].slot;
    undefine lane[i].rev;
    undefine lane[i].gen;
    undefine lane[i].bitmap;

    software[i].phase := IDLE;
    software[i].uses := 0;
    software[i].base := 0;
    undefine software[i].count;
    undefine software[i].slot;
    undefine software[i].wait;
    undefine software[i].sent;
    undefine software[i].landed;

    walk[i] := false;
    walk_stale[i] := false;
    for s : Slot do
      wheel[s][i] := false;
    end;
    for f : FragIndex do
      for u : Use do
        network[i][f][u] := 0;
      end;
    end;
  end;

  desc.size := 0;
  undefine desc.entries;
  ctl.size := 0;
  undefine ctl.entries;
  wheel_queue.size := 0;
  undefine wheel_queue.entries;
  out.size := 0;
  undefine out.entries;

  ticks_owed := 0;
  scan_row := 0;
  undefine walk_row;
  undefine walk_rev;
  duplicates := DUPLICATES;
  ctl_rejected := false;
end;

-- SOFTWARE
ruleset i : MsgIndex do
  rule "software writes base"
    software[i].phase = IDLE & software[i].uses = 0 & desc.size < DESC_DEPTH
  ==>
  var
    op : CtlOp;
  begin
    op.kind := BASE_WRITE;
    op.msg := i;
    op.base := i % NUM_BASE;
    op.stale := false;
    op.due := false;
    DescPush(op);
    software[i].base := i % NUM_BASE;
    software[i].phase := BASE_QUEUED;
  end;
end;

-- The base is written before the first arm and may be kept for later uses
ruleset i : MsgIndex; s : Slot do
  rule "software arms"
    software[i].uses < UseLimit(i) & desc.size < DESC_DEPTH &
    (software[i].phase = BASE_QUEUED | (software[i].phase = IDLE & software[i].uses > 0))
  ==>
  var
    op : CtlOp;
  begin
    op.kind := ARM;
    op.msg := i;
    op.count := CountOf(i);
    op.slot := s;
    op.gen := software[i].uses % NUM_GEN;
    op.stale := false;
    op.due := false;
    DescPush(op);

    software[i].phase := WAITING;
    software[i].uses := software[i].uses + 1;
    software[i].count := CountOf(i);
    software[i].slot := s;
    for f : FragIndex do
      software[i].sent[f] := false;
      software[i].landed[f] := false;
    end;
  end;
end;

-- NETWORK
ruleset i : MsgIndex; f : FragIndex do
  rule "far end sends fragment"
    software[i].phase = WAITING & f < software[i].count & !software[i].sent[f]
  ==>
  begin
    software[i].sent[f] := true;
    network[i][f][software[i].uses - 1] := network[i][f][software[i].uses - 1] + 1;
  end;
end;

ruleset i : MsgIndex; f : FragIndex; u : Use do
  rule "network duplicates fragment"
    network[i][f][u] > 0 & network[i][f][u] < MAX_COPIES & duplicates > 0
  ==>
  begin
    network[i][f][u] := network[i][f][u] + 1;
    duplicates := duplicates - 1;
  end;

  -- The lane takes control operations first
  rule "lane takes fragment"
    network[i][f][u] > 0 & ctl.size = 0 & out.size + FragmentRoom(i, f, u) <= OUT_DEPTH
  ==>
  begin
    network[i][f][u] := network[i][f][u] - 1;
    LaneFragment(i, f, u);
  end;
end;

-- CONTROL BUS
rule "descriptor crosses to control bus"
  desc.size > 0 & ctl.size < CTL_DEPTH &
  (desc.entries[0].kind != ARM | !ARM_WAITS_FOR_WALK | !walk[desc.entries[0].msg])
==>
var
  op       : CtlOp;
  tick     : 0..NUM_SLOT + MAX_OWED - 1;  -- next tick, counted from the scanner's revolution
begin
  op := desc.entries[0];
  DescPop();
  if op.kind = ARM then
    -- The deadline is the first tick from the next one whose row is the slot
    tick := scan_row + ticks_owed;
    op.rev := tick / NUM_SLOT;
    if op.slot < tick % NUM_SLOT then
      op.rev := op.rev + 1;
    end;
    software[op.msg].wait := ticks_owed + (op.slot + NUM_SLOT - tick % NUM_SLOT) % NUM_SLOT + 1;
    walk_stale[op.msg] := walk_stale[op.msg] | walk[op.msg];
    for k : 0..CTL_DEPTH-1 do
      if k < ctl.size then
        if ctl.entries[k].kind = EXPIRE & ctl.entries[k].msg = op.msg then
          ctl.entries[k].stale := true;
        end;
      end;
    end;
  end;
  CtlPush(op);
end;

rule "lane takes control op"
  ctl.size > 0 & ControlRoomOk(ctl.entries[0])
==>
var
  op : CtlOp;
begin
  op := ctl.entries[0];
  CtlPop();
  LaneControl(op);
end;

-- WHEEL
rule "tick"
  ticks_owed < MAX_OWED
==>
begin
  ticks_owed := ticks_owed + 1;
end;

-- Sets go ahead of scans in the sequencer
rule "scanner reads and clears row"
  ticks_owed > 0 & WalkEmpty() & !(wheel_queue.size > 0 & wheel_queue.entries[0].set)
==>
begin
  for i : MsgIndex do
    walk[i] := wheel[scan_row][i];
    walk_stale[i] := false;
    if !isundefined(software[i].wait) then
      if software[i].wait > 0 then
        software[i].wait := software[i].wait - 1;
      end;
    end;
    wheel[scan_row][i] := false;
  end;
  if !WalkEmpty() then
    walk_row := scan_row;
    walk_rev := 0;
  end;
  scan_row := (scan_row + 1) % NUM_SLOT;
  if scan_row = 0 then
    NextRevolution();
  end;
  ticks_owed := ticks_owed - 1;
end;

ruleset i : MsgIndex do
  rule "scanner sends expire"
    walk[i] & ctl.size < CTL_DEPTH & (forall k : MsgIndex do k >= i | !walk[k] end)
  ==>
  var
    op : CtlOp;
  begin
    op.kind := EXPIRE;
    op.msg := i;
    op.slot := walk_row;
    op.rev := walk_rev;
    op.stale := walk_stale[i];
    -- No scan issues while the walk holds bits, so the count is that of this row's scan
    op.due := !isundefined(software[i].wait) & software[i].wait = 0;
    CtlPush(op);
    walk[i] := false;
    walk_stale[i] := false;
    if WalkEmpty() then
      undefine walk_row;
      undefine walk_rev;
    end;
  end;
end;

rule "sequencer applies request"
  wheel_queue.size > 0
==>
var
  request : WheelRequest;
begin
  request := wheel_queue.entries[0];
  WheelRequestPop();
  wheel[request.slot][request.msg] := request.set;
end;

-- MERGE, AXI AND COMPLETION
rule "write lands in memory"
  out.size > 0 & out.entries[0].kind = WRITE_REQUEST
==>
var
  entry : OutEntry;
begin
  entry := out.entries[0];
  OutPop();
  if software[entry.msg].phase != WAITING then
    error "write for a message that software does not wait on";
  end;
  assert entry.use = software[entry.msg].uses - 1 "write of another use";
  assert entry.base = software[entry.msg].base "write to the address of another use";
  assert !software[entry.msg].landed[entry.frag] "second write of one fragment";
  software[entry.msg].landed[entry.frag] := true;
end;

-- The fence holds a record until the writes ahead of it have landed, which the
-- single ordered queue gives here
rule "record leaves completion port"
  out.size > 0 & out.entries[0].kind = COMPLETION_RECORD
==>
var
  entry : OutEntry;
  i     : MsgIndex;
begin
  entry := out.entries[0];
  OutPop();
  i := entry.msg;
  if software[i].phase != WAITING then
    error "record for a message that software does not wait on";
  end;
  assert entry.count = software[i].count "record count differs from the arm";
  assert entry.gen = (software[i].uses - 1) % NUM_GEN "record generation differs from the arm";
  for f : FragIndex do
    assert entry.holes[f] = (f < software[i].count & !software[i].landed[f]) "hole mask differs from the writes";
  end;
  assert entry.expired | (forall f : FragIndex do !entry.holes[f] end) "completed record with holes";

  software[i].phase := IDLE;
  undefine software[i].count;
  undefine software[i].slot;
  undefine software[i].wait;
  undefine software[i].sent;
  undefine software[i].landed;
end;

-- PROPERTIES
invariant "no control op rejected"
  !ctl_rejected;

invariant "armed lane state matches a waiting arm"
  forall i : MsgIndex do
    lane[i].state = ARMED -> software[i].phase = WAITING
  end;

liveness "every arm gets its record"
  forall i : MsgIndex do software[i].phase != WAITING end;
