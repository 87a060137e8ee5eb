Model checking of the message protocol
======================================

Two Murphi models check the message protocol of Mallorca-RXP and the lane
pipeline that carries it out. The first works at the level of messages: each
rule is one step of software, the network, the lane, the wheel or the host.
The second works at the level of the clock: each rule is one ``core_clk``
cycle of the whole lane pipeline with its control stage, and of the wheel
sequencer that serves it. Both follow "Mallorca-RXP interface" (sections
"Message protocol" and "Wheel"). The second also follows the notes "Lane
pipeline" and "Timing wheel", and the lane RTL for the control stage.

The models are in ``model/murphi``. ``make model`` runs
``model/murphi/run_models.sh``, which translates each model with rumur
(Debian package 2025.02.02), compiles the verifier with ``cc -O2 -mcx16``,
runs it on two threads and fails when a model finds an error or runs past
300 s. It then runs eight copies of a model with some of its constants
changed, and fails unless each ends as listed:

===============================  ======================================  ==============================================
Run                              Change                                  Expected result
===============================  ======================================  ==============================================
messages_early_expire            ``REVOLUTION_CHECK`` off                "expire closed a message before its deadline"
lane_pipeline_stale_expire       ``ARM_WAITS_FOR_WALK`` off              "expire of an earlier use closed a later use"
messages_without_arm_hold        ``ARM_WAITS_FOR_WALK`` off              no error
lane_pipeline_fragment_ahead     ``FRAGMENT_WAITS_FOR_CONTROL`` off      "state bypass gave an old state"
lane_pipeline_old_head_state     ``CONTROL_STATE_TAKES_WRITES`` off      "base write accepted while its message is ARMED"
lane_pipeline_two_messages       ``NUM_MSG`` 2, ``TICKS`` off            no error
lane_pipeline_unsettled          as lane_pipeline_two_messages, and      "state bypass gave an old state"
                                 ``CONTROL_WAITS_FOR_PIPELINE`` off
lane_pipeline_flag_through_st    as lane_pipeline_two_messages, and      "arm's wheel set not sent in the cycle after its decision"
                                 ``ARM_FLAG_PORT`` off
===============================  ======================================  ==============================================

The first two show that the revolution check and the control mux rule of
Finding 1 are each alive in a model, so a dead check cannot pass
unnoticed. The third must pass because the messages model has revolutions:
a stale expire carries the revolution of a scan made before the re-arm, so
the re-armed use takes it as early and keeps its bit (see Finding 1). The
pipeline model has no revolutions, which is why it still finds Finding 1.
The fourth shows that a fragment's wait for a control operation of its
message at the control buffer head is alive. Without it, a fragment that
issues in the cycle of an arm's base read fires in the cycle of the arm's
decision and reads the state table in AC in the cycle when the arm's flag
is written, so it reaches ST with the state from before the arm. The
fifth and the last show the two rules of the arm path alive (see Arm path
of the control stage). The sixth is the pipeline model at the second size
described below, and the seventh shows the settle rule alive at that size:
a fragment of message 1 that staging holds in ST is passed by the arm of
message 1, so ST keeps a FREE state that the table no longer has. Runs are
kept in ``build/murphi``. Model checking is not part of CI.

Messages model
--------------

``messages.m`` holds one lane with two message indices. Index 0 has two
fragments and is armed twice, and index 1 has one fragment and is armed
once. Generations have two values, so the two uses of index 0 differ in
generation. The wheel has two rows, and revolutions are counted modulo 3.

The model contains:

* software, which writes the base once, arms with any slot and re-arms only
  after the record has left the completion port,
* the APB descriptor queue (one entry), which drains onto the ordered
  control bus (two entries) shared with the scanner's expires. An arm
  takes the revolution of its deadline as it crosses, from the scanner's
  row and the ticks it owes,
* the far end, which sends each fragment of a use at most once and may stop
  at any time, and a network that delays fragments without bound and
  delivers them in any order. It makes no duplicates,
* the lane's decisions for base write, arm, fragment and expire, exactly as
  in "Mallorca-RXP interface", Message protocol, with the control buffer
  served first. An expire whose scan is one revolution before the armed
  one is early and sets the message's bit again,
* the wheel sequencer queue (one entry, so a clear is dropped whenever a
  request waits), in which a set goes ahead of the scan, the ticks, of
  which the scanner can owe one, the scan, which reads and clears a row in
  one step and carries its revolution, and the walk, which sends the
  expires of a row lowest index first,
* staging and the ``out_`` bus (two entries) in order, and a host that
  lands writes and takes records.

A message that no state expects is an ``error`` statement: a write or a
record for a message that software is not waiting on, a set request that
meets a full queue, and an arm or base write that finds the message ARMED.
The interface drops and counts the last of these in CTL_REJECTED, and the
model keeps it as a flag that must stay clear, because software that keeps
the re-arm rule never causes it. Fragment drops (unarmed, stale, range,
duplicate) are dropped and counted by the interface and are not errors.

Each expire carries two flags for the checks alone: whether its row was
read before the arm of a later use (stale), and whether its scan came at
or after the deadline (due, counted in scans from the moment the arm
crossed). An expire that closes a message must be neither stale nor
early by that count.

With revolutions added, one duplicate fragment over the run made the
model run past five minutes, so the network now makes none (``DUPLICATES``
is 0). The messages model therefore leaves out:

* duplicate fragments, so DROP_DUPLICATE and a duplicate that meets its
  own first copy in the lane are not checked by either model. The
  testbench and the lane's unit bench send duplicates,
* expires more than one revolution early and the late range beyond one
  revolution. With three revolution values, a difference of 1 is early
  and 2 is late, while the lane takes 1 and 2 of its 512 values as early
  and 3 to 511 as late,
* a scanner that owes more than one tick.

Lane pipeline model
-------------------

``lane_pipeline.m`` follows the lane RTL, with the control stage and its
two state table ports (see the Lane pipeline note, Control stage). It
holds, cycle by cycle:

* the fragment and control buffers with their credits, the credit pulses
  and the top's credit return register,
* the issue, access and state stages (IS, AC and ST), which carry fragments
  and expires only, and the ``hold`` register. It is set when staging is
  full after the edge, or when a wheel set is sent and an expire would
  decide in the next cycle,
* the issue rules: an expire at the control buffer head goes ahead of the
  fragment head, and a fragment waits while the head is a control
  operation on its message, while the context write register holds an
  undrained write of its message, and while the zero words or the flag of
  an arm of its message wait. An expire waits for the undrained write and
  the zero words of its message, and for the flag of any arm,
* the context skip: a fragment that fires right behind an operation on its
  own message makes no context read and takes the context that the
  operation ahead registered into ST,
* the control stage at the control buffer head: the settle register, set
  after a cycle in which IS, AC and ST held no operation on the head's
  message, the head's state, registered in every cycle from the state
  table together with the writes of its row in that cycle, the arm's base
  read and the decision. The base read and every decision wait until the
  write register, the zero words and the flag of the last arm are done,
  and an arm is decided in the cycle after its base read or reads again,
* the state table with ST's port, the arm's flag port and the state bypass
  from ST to AC,
* the arm's flag and wheel set, which leave together in the first cycle
  after a cycle without a set. A closing clear in the same cycle is
  dropped,
* the context SRAM with its single port, on which the pipeline's read goes
  first, then the control stage's read, then the drain of the write
  register,
* two bitmap banks, each with its SRAM, a write buffer of four entries, the
  registered drain choice, in which a fragment keeps its row from draining
  in its own bank only, the repeated read of the AC operation's row during
  a hold, the claims with the one claim of a waiting zero word that needs
  a new entry, and the word selection in AC from ST's write, the write
  buffer entry or the read data,
* the zero-word register (``clear_waiting``, one bit a bank, and
  ``clear_row``). A bank takes its word in a cycle without a write from ST,
  into the entry of its row or into a free entry,
* staging, in which a closing write leaves with its record in one
  transfer, and a free ``out_ready``,
* the ``whl_`` register, the station, the set queue, the clear queue with
  its cancel, the three-stage sequencer with its port rule, row forwarding
  and issue priority, the owed ticks, the walk register and the control mux
  with its credits, its alternation and its two registers.

SRAM read data is kept with the operation from the cycle it fires, which is
what the landing registers give, and the control stage takes the base it
read in the next cycle only. The context and words that AC selects are
registered into ST, and ST decides from them alone. Unwritten SRAM rows
start undefined, and the bitmap words of a message are undefined again when
it closes, so any decision that uses a random or stale word stops the run.

Software writes the base once, arms with either slot and re-arms only
after the record has left. In the cycle after the control mux has sent an
arm of index 0, software may write the base of index 0 again, so that the
base write reaches the lane right behind the arm or a few cycles after it.
The control stage must act on an arm or base write exactly when the state
table holds its message FREE, and every decision gives one pulse, in the
order of the control buffer. A base write accepted while its message is
ARMED stops the run, and so does an arm that finds its message ARMED,
because software that keeps the re-arm rule never sends one.

When an arm's flag is written, its row must be FREE with arrived 0, which
is what lets the flag port leave the count alone, and ST must not write the
same row. At the model's sizes no set can be sent in the cycle of an arm's
decision: there is no early expire, and the set of the last arm has left
before the next arm can be decided. The arm's flag and set must therefore
leave in the cycle after its decision, and the run stops otherwise.

The switches are ``FRAGMENT_WAITS_FOR_CONTROL``,
``FRAGMENT_WAITS_FOR_WRITE`` and ``FRAGMENT_WAITS_FOR_ZERO`` for the three
waits of a fragment, ``CONTROL_WAITS_FOR_PIPELINE`` for the settle rule,
``CONTROL_STATE_TAKES_WRITES`` and ``ARM_FLAG_PORT`` for the arm path, and
``TICKS``, which turns the ticks off. A run also fails unless each of
these events is reached at least once (rumur's ``cover``). An event that
needs ticks or a second message index counts as reached in a run without
them, marked -- below. The hits are those of the ``make model`` run under
Results:

==============================================================  ==========  ============
Event                                                           One index   Two indices
==============================================================  ==========  ============
control read waits for a pipeline read                          5,612       89,384
control read waits for the write register                       72          73,320
arm waits for its message to leave the pipeline                 27,238      119,134
fragment waits for a control operation of its message           68,452      432,420
base write rejected behind an arm                               7,950       70,840
base write decided in the cycle after its arm's set             2,910       23,542
fragment skips its context read                                 221,408     45,608
fragment skips its context read behind an expire                84,140      --
expire goes ahead of a fragment                                 42,348      --
expire waits for an arm's flag                                  600         --
zero word into the entry of its row                             296         --
fragment issues beside a control operation of another message   --          103,538
context drain waits for a pipeline read                         --          36,938
zero word waits for a write from ST                             --          2,208
fragment waits for zero words alone                             --          512
arm's flag beside a state write of another message              --          2,208
closing clear dropped beside an arm's set                       --          2,208
==============================================================  ==========  ============

The last three of these are one case: an arm is decided while the only
fragment of message 1 is in AC, which then closes message 1 in ST beside
the arm's flag and zero words.

The environment offers at most one of a fragment, a descriptor and a tick
in a cycle, and ``out_ready`` is free. Ticks come at any cycle while a
message is ARMED or a wheel bit is set.

The size that finishes within the limit is one message index, armed twice,
with two fragments (one in each bank), two slots, two credits for each
buffer, two staging entries, a set queue of two and a clear queue of one,
and a base write behind each arm. With a second message index, armed once
with one fragment, a run of this model by hand on two threads had explored
4.85 million states after 300 s with 1.5 million still queued. Without
ticks the two indices finish (lane_pipeline_two_messages), because no
message is scanned or expired.
So the pipeline model leaves out:

* a second message index together with scans and expires. With one index,
  no operation of the decided message can enter IS in the cycle of a
  control decision, because the control buffer head holds it back, so the
  pipeline makes no context read in the next cycle. The write register
  then always drains in the first cycle after the decision, and every bank
  takes its zero word in that cycle. The run with two indices and no ticks
  reaches held drains, held zero words and an arm's set beside a closing
  clear, and shows the settle rule alive, but it has no expires and no
  stale uses,
* early expires, and with them the sets of the pipeline, the hold of an
  expire after a set, and an arm's flag that waits for the set spacing.
  We tried an abstraction in which the scanner may send any expire early.
  It more than doubled the one-index run, to 2,169,829 states in 285 s on
  two threads, and still never held an expire after a set, because with
  one index no expire can follow a set closely enough. The lane note lets
  an arm's set wait two cycles for each early expire in flight, which no
  model checks,
* the control stage's yield after four cycles of waiting, and reserved
  control operations, which software in the model never queues,
* a base write that reaches the lane after its arm has been decided, and
  so a base write accepted after its message closed,
* a zero word that waits for a free entry, which neither size reaches,
* a case that needs the wait for an undrained write or the wait for zero
  words. Turned off, neither switch makes either finished size fail (see
  Results). A run by hand with two indices, ticks and
  ``FRAGMENT_WAITS_FOR_WRITE`` off was stopped at 1,200 s on two threads
  after 17.4 million states with 4.4 million still queued, without an
  error. No run shows either wait alive,
* duplicate fragments and two fragments in one bitmap word, so the
  read-modify-write of one word by two fragments in flight is not checked,
* the liveness property. Instead the lane must never go six cycles without
  progress while it holds work and staging has room, which catches a
  pipeline that locks up but not a deadline that the wheel loses, nor a
  control operation that waits while the pipeline reads the context in
  every cycle. The messages model checks that every arm gets its record,
* revolutions. Arms and expires carry none, so the pipeline model has no
  second set of one bit, and the stale expire of Finding 1 is kept out by
  ``ARM_WAITS_FOR_WALK`` alone,
* the clear of the state table after a reset. The model starts from its
  result and checks at every flag write that the row is FREE with arrived
  0.

Neither model holds resets, the APB clock crossing, the tick timer (ticks
are free events), the write fence with its B responses (the ``out_`` order
stands in for it), write errors or the counters.

Properties
----------

=================  ================================================  ========  ========
Property           Check                                             Messages  Pipeline
=================  ================================================  ========  ========
ownership          a fragment of an earlier use is never accepted,   yes       yes
                   and an expire read before an arm never closes
                   the use that the arm opened
deadline           an expire closes a message only from the scan     yes       --
                   of its deadline on
ownership          the lane's state is ARMED only while software     yes       --
                   waits on that use
data               each write lands at the base of its own use,      yes       yes
                   once per fragment
data               a record's holes are exactly the fragments below  yes       yes
                   the count whose writes did not land
data               every bitmap word used or written in ST equals    --        yes
                   the OR of the accepted bits of the current use
data               ST and the control stage see the newest context,  --        yes
                   state and count
order              a record leaves after every write of its use      yes       yes
pulses             every arm and base write is decided once, in the  --        yes
                   order it was received, and acts exactly when
                   the state table holds its message FREE, so a
                   base write right behind an arm of its message is
                   rejected
wheel              an arm's flag and set leave in the cycle after    --        yes
                   its decision, on a FREE row with arrived 0 that
                   ST does not write in that cycle
one record         no record without a waiting arm, and no second    yes       yes
                   record for a use
one record         from every state a state is reachable where no    yes       --
                   arm waits for its record (liveness)
deadlock           no reachable state without a successor, and the   yes       yes
                   lane never stalls for six cycles with work
structures         no buffer, staging, write buffer or set queue     yes       yes
                   overflow, and no write buffer entry of a row in
                   flight drains
=================  ================================================  ========  ========

Results
-------

One run of ``model/murphi/run_models.sh`` on the models of this note,
which follow the lane RTL of commit 875c046, ended with all ten runs as
expected in 16 min 57 s on two threads (two cores), while other jobs raised
the machine's load from four to fourteen. Times are the verifier's own,
without translation and compilation.

==============================  ===============  ============  ========  ===========================
Run                             States           Rules fired   Time (s)  Result
==============================  ===============  ============  ========  ===========================
messages                        8,665,172        29,959,602    180       no error
lane_pipeline                   1,012,169        3,565,006     83        no error
messages_early_expire           5,441            14,255        0         Finding 2 found, 11 steps
lane_pipeline_stale_expire      60,963           159,557       5         Finding 1 found, 27 cycles
messages_without_arm_hold       9,128,152        31,529,482    199       no error
lane_pipeline_fragment_ahead    3,542            4,555         0         found, 11 cycles
lane_pipeline_old_head_state    2,753            3,846         0         found, 13 cycles
lane_pipeline_two_messages      1,007,091        3,363,861     94        no error
lane_pipeline_unsettled         249,702          698,860       17        found, 20 cycles
lane_pipeline_flag_through_st   178,335          437,389       12        found, 18 cycles
==============================  ===============  ============  ========  ===========================

Most of the time of the two messages runs goes to the liveness check,
which the verifier runs on one thread after the search. With two threads
the search order varies, so the states of a run that stops at an error
and the length of its trace vary from run to run.

By hand we also checked the pipeline model's data checks and the wait
rules, each with one change to the model, on one thread unless noted:

==========================================  ====================================================
Change                                      Result
==========================================  ====================================================
drain choice ignores the rows in flight     "bitmap word differs from the accepted fragments"
                                            after 14 cycles
no bitmap forwarding from ST's write        "bitmap word differs from the accepted fragments"
                                            after 22 cycles
control read while the write register       no error (1,012,213 states)
holds a write
``FRAGMENT_WAITS_FOR_WRITE`` off            no error (1,011,025 states)
``FRAGMENT_WAITS_FOR_ZERO`` off             no error (1,012,169 states)
``FRAGMENT_WAITS_FOR_WRITE`` off, two       no error (1,021,023 states)
message indices, no ticks
``FRAGMENT_WAITS_FOR_ZERO`` off, two        no error, but the event "fragment waits for zero
message indices, no ticks                   words alone" is never reached (1,008,251 states)
``FRAGMENT_WAITS_FOR_WRITE`` off, two       stopped at 1,200 s on two threads, 17.4 million
message indices                             states and 4.4 million queued, no error
==========================================  ====================================================

Finding 1: an expire read before a re-arm closes the new use
------------------------------------------------------------

The control mux of "Timing wheel", Control bus arbitration, alternates
between the walker and the descriptors. An expire that the scan read before
a re-arm can therefore reach the lane after the arm. It finds the new use
ARMED with the same slot and closes it at once, a full revolution early and
usually before any of its fragments. The messages model finds it in 21
steps:

#. Message 0 is armed with slot 0 and both fragments arrive. The last
   fragment closes it, and its wheel clear is dropped because the sequencer
   queue holds the set.
#. The scan of row 0 reads the stale bit, clears the row and holds the
   expire in the walk.
#. The record leaves, and software re-arms message 0 with slot 0 and the
   next generation, which the interface allows.
#. The arm reaches the control bus before the walk sends its expire.
#. The lane arms the new use, then takes ``expire(0, 0)`` and closes it
   with every fragment missing.

The pipeline model finds the same thing with the mux of "Timing wheel"
(27 cycles in the run under Results). There the clear is not dropped but
waits, because a scan goes before a clear. The scan of row 1 issues in the
cycle when software queues the re-arm. The arm is sent while that scan is
in its data stage, and the expire follows it one cycle later.

"Mallorca-RXP interface", Wheel, is wrong where it says that an expire sent
before a re-arm is dropped and that an expire finding the new use ARMED
with the same slot is that use's deadline. The expire is sent after the
re-arm but was read before it. We decided the rule that both models now
hold (``ARM_WAITS_FOR_WALK``): the control mux does not send an arm of
index m while the walk register holds bit m or a scan is in its data stage.
Expires read before the arm then reach the lane first and find the earlier
use closed. Since the revolution stamp of Finding 2, the messages model no
longer finds this counterexample without the rule: the stale expire
carries the revolution of the scan before the re-arm, so the new use takes
it as early and sets its bit again. The pipeline model has no revolutions
and still finds it, and the control mux keeps the rule. "Timing wheel", Control bus arbitration, and the control mux
RTL need this rule, and the interface should state that an expire closes a
use only when its row was read after the use's arm was sent.

Bench test: arm message M of lane 0 with slot S, together with several
messages of lower index in slot S that get no fragments. Deliver every
fragment of M just before tick S so that its clear is still queued at the
scan. Hold ``cpl_ready`` low so that the expire records of the lower
indices fill staging and the lane's control credits run out while the walk
still holds M. When M's record has left, re-arm M with slot S and a new
generation, then release ``cpl_ready``. The new use must not give a record
before tick S + 256, unless all its fragments arrive.

Finding 2: an arm behind a lagging scanner expires a revolution early
---------------------------------------------------------------------

Without ``REVOLUTION_CHECK`` the messages model finds this (11 steps in
the run under Results):

#. Software writes the base of message 0 and arms it with slot 0.
#. A tick is taken, so the scanner, still on row 0, owes one tick.
#. The arm crosses. The next tick is the scan of row 1, so the deadline is
   row 0 of the next revolution.
#. The lane arms the message and its set lands in row 0.
#. The scanner works off the owed tick, reads row 0 in the current
   revolution and sends ``expire(0, 0)``, which closes the message a
   revolution before its deadline.

The RTL had the same fault when a lane's walk was held behind the tick
count (the testbench saw an expire 197 ticks early). The fix is the revolution stamp of
"Timing wheel", Revolutions: with the check on, the expire is early, the
message stays ARMED and its bit is set again, and the model runs without
error. The testbench step "axi scanner behind" holds one lane's walk about
200 ticks behind and arms 26 messages into a row that the scanner reaches
while it catches up.

Arm path of the control stage
-----------------------------

Two rules of the control stage keep an arm's writes in step with the
operations queued behind it, and the pipeline model checks both. Each has a
switch, and the copy of the model with the switch off must fail.

The head's registered state takes the state table writes of its row from
the same cycle (``CONTROL_STATE_TAKES_WRITES``). Loaded from the table
alone, the register still shows the message FREE in the cycle after the
arm's flag was written, and that is the first cycle in which a base write
behind the arm can be decided. lane_pipeline_old_head_state stops after 13
cycles:

#. Software writes the base of message 0 and arms it. In the cycle after
   the control mux sends the arm, software writes the base again.
#. The arm reads its base and is decided, and the base write becomes the
   control buffer head.
#. In the next cycle the write register drains, both banks take their zero
   words, and the arm's flag and set go out. The head's state register
   loads FREE from the table, which takes ARMED only at the edge.
#. The base write is settled, finds the arm's writes done, is decided on
   FREE and accepted while the table holds ARMED.

At the lane's ports this is ``ctl_accept`` for the base write one cycle
after the arm's wheel set, and the armed use loses its context.

The arm's flag has a port of its own and leaves with its set in the first
cycle after a cycle without a set (``ARM_FLAG_PORT``). Written through
ST's port instead, the flag waits for a cycle in which ST writes no state.
lane_pipeline_flag_through_st stops after 18 cycles: the arm of message 1
is decided while the first fragment of message 0 is in ST, the second
fragment follows it into ST in the next cycle, and the arm's flag and set
wait for it. In the lane, fragments of other messages accepted back to
back keep ST writing in every cycle, so the set waits until the stream pauses, and the message
expires a revolution late if its slot has been scanned meanwhile. With its
own port the flag never meets a write of its row, because the settle rule
and the fragment's wait keep the message out of the pipeline until the
flag is set. The port only sets the flag, which is enough because a FREE
row holds arrived 0.

When the arm's set meets a closing fragment's clear, the set is sent and
the clear is dropped. The clear only saves a needless expire, as when the
wheel's full queue drops one ("Mallorca-RXP interface", Wheel). The
two-index run reaches this 2,208 times without an error.

Decisions the documents left open
---------------------------------

* **Expire before the set lands.** A re-arm in the slot of the earlier use
  can be expired by a scan that reads the row after the arm was sent but
  before its set has been applied, when the earlier use's bit is still
  there (its clear dropped or waiting). "Mallorca-RXP interface", Wheel,
  says that such a use expires one revolution later. We accept the earlier
  expire, because it is a scan of the use's own slot taken after its arm,
  and the interface should say so.
* **Generation wrap.** A fragment delayed across as many uses of its index
  as there are generations (64) carries the generation of the current use
  and is accepted into it. The models bound the uses of an index to the
  number of generations. The interface should state that a fragment must
  not stay in the network for 64 uses of its index.
* **Late walk.** A walk held back reads rows that the tick count passed
  long ago, and before the revolution stamp such a message could expire
  early instead of late (Finding 2). The messages model now checks this
  for a scanner that owes one tick and an expire one revolution early.
  Longer lags and the full 9-bit range are not checked by a model.
* **Drain choice.** "Lane pipeline", Drain rule, excludes an entry that is
  draining in the previous cycle. We read "draining" as written to the
  SRAM, so an entry whose drain was blocked by a read can be chosen again.
* **Write register.** A write of the control stage waits in the context
  write register until a cycle without a pipeline read, and nothing
  forwards from it. The model takes the lane RTL as the rule here: a
  fragment or expire of its message waits until it has drained, and the
  control stage reads a base only while the register is empty. A read
  while it holds a write would do no harm, because the arm's decision
  also waits for the register and the arm then reads again (see Results).

Running the models
------------------

``make model``, or ``model/murphi/run_models.sh [build folder]``, needs
``rumur`` and a C compiler. It prints one line per run and exits with 1
when a run fails, does not finish in 300 s or does not find the expected
counterexample, and with 2 when a tool is missing.
