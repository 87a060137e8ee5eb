Model checking of the message protocol
======================================

Two Murphi models check the message protocol of Mallorca-RXP and the lane
pipeline that carries it out. The first works at the level of messages: each
rule is one step of software, the network, the lane, the wheel or the host.
The second works at the level of the clock: each rule is one ``core_clk``
cycle of the whole lane pipeline and of the wheel sequencer that serves it.
Both follow "Mallorca-RXP interface" (sections "Message protocol" and
"Wheel"), and the second also follows the notes "Lane pipeline" and "Timing
wheel".

The models are in ``model/murphi``. ``make model`` runs
``model/murphi/run_models.sh``, which translates each model with rumur
(Debian package 2025.02.02), compiles the verifier with ``cc -O2 -mcx16``,
runs it on two threads and fails when a model finds an error or runs past
300 s. It then runs three variants, each with one switch of a model turned
off, and fails unless each ends as listed:

==============================  ======================  ==============================================
Run                             Switch turned off       Expected result
==============================  ======================  ==============================================
messages_early_expire           ``REVOLUTION_CHECK``    "expire closed a message before its deadline"
lane_pipeline_stale_expire      ``ARM_WAITS_FOR_WALK``  "expire of an earlier use closed a later use"
messages_without_arm_hold       ``ARM_WAITS_FOR_WALK``  no error
==============================  ======================  ==============================================

The first two show that the revolution check and the control mux rule of
Finding 1 are each alive in a model, so a dead check cannot pass
unnoticed. The third must pass because the messages model has revolutions:
a stale expire carries the revolution of a scan made before the re-arm, so
the re-armed use takes it as early and keeps its bit (see Finding 1). The
pipeline model has no revolutions, which is why it still finds Finding 1.
Runs are kept in ``build/murphi``. Model checking is not part of CI.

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

``lane_pipeline.m`` describes the lane pipeline as it was before arms,
base writes and reserved operations moved to the control stage (see the
Lane pipeline note, Control stage), and before a closing write carried
its record. The control stage, its wait rules and yield, the zero-word
register, the skip of the context read and the banks' repeated reads are
not in it. The lane unit bench and the control stage's review cases
(Design review, R20 to R23) stand for them. The model holds, cycle by
cycle:

* the fragment and control buffers with their credits, the credit pulses
  and the top's credit return register,
* the issue, access and state stages, the ``hold`` and ``cw_valid``
  registers, and the rule that a waiting control operation blocks the
  fragment head,
* the state table with the state bypass, the context SRAM with its write
  register, and the context forwarding in AC from ST's write and from the
  write register,
* two bitmap banks, each with its SRAM, a write buffer of four entries, the
  registered drain choice, the claims, and the word selection in AC from
  ST's write, the write buffer entry or the read data,
* staging with the write that turns into its record, and a free
  ``out_ready``,
* the ``whl_`` register and station, the set queue, the clear queue with
  its cancel, the three-stage sequencer with its port rule, row forwarding
  and issue priority, the owed ticks, the walk register and the control mux
  with its credits, its alternation and its two registers,
* the one-cycle ``hold`` after every set request, which keeps set requests
  two cycles apart.

SRAM read data is kept with the operation from the cycle it fires, which is
what the landing registers give. The context and words that AC selects are
registered into ST, and ST decides from them alone. Unwritten SRAM rows start undefined, and
the bitmap words of a message are undefined again when it closes, so any
decision that uses a random or stale word stops the run.

The environment offers at most one of a fragment, a descriptor and a tick
in a cycle, and ``out_ready`` is free. Ticks come at any cycle while a
message is ARMED or a wheel bit is set.

The size that finishes within the limit is one message index, armed twice,
with two fragments (one in each bank), two slots, two credits for each
buffer, two staging entries, a set queue of two and a clear queue of one.
With a second message index, armed once with one fragment, the run had
explored 4.4 million states after 246 s with 840,000 still queued, and it
did not finish in five minutes. So the pipeline model leaves out:

* a second message index, and with it drains and claims that involve two
  rows, and two bits of one wheel row,
* duplicate fragments and two fragments in one bitmap word, so the
  read-modify-write of one word by two fragments in flight is not checked,
* the liveness property. Instead the lane must never go six cycles without
  progress while it holds work and staging has room, which catches a
  pipeline that locks up but not a deadline that the wheel loses. The
  messages model checks that every arm gets its record,
* revolutions. Arms and expires carry none, so the pipeline model has no
  early expire and no second set of one bit, and the stale expire of
  Finding 1 is kept out by ``ARM_WAITS_FOR_WALK`` alone.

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
data               ST sees the newest context, state and count       --        yes
order              a record leaves after every write of its use      yes       yes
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

``make model`` ran all five runs on two threads (two cores), in 8 min 37 s
in all. Times are the verifier's own, without translation and compilation.

==============================  ===============  ============  ========  ===========================
Run                             States           Rules fired   Time (s)  Result
==============================  ===============  ============  ========  ===========================
messages                        8,665,172        29,959,602    152       no error
lane_pipeline                   1,174,768        4,311,961     107       no error
messages_early_expire           6,755            17,710        0         Finding 2 found, 11 steps
lane_pipeline_stale_expire      108,221          275,876       6         Finding 1 found
messages_without_arm_hold       9,128,152        31,529,482    157       no error
==============================  ===============  ============  ========  ===========================

Most of the time of the two messages runs goes to the liveness check,
which the verifier runs on one thread after the search. The lane_pipeline
run shared one of its cores with a testbench build for part of its time,
so its figure is high by up to about a third (77 s before the hold after
a set was added).

By hand we also checked that the pipeline model's data checks are alive,
each with one change to the model:

==========================================  ====================================================
Change                                      Stops with
==========================================  ====================================================
no forwarding from the write register       "arm ahead of its base write" after 10 cycles (an
                                            arm right behind its base write reads the
                                            unwritten SRAM row)
drain choice ignores the rows in flight     "row of the state stage drains" after 12 cycles
no bitmap forwarding from ST's write        "bitmap word differs from the accepted fragments"
                                            after 13 cycles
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

The pipeline model finds the same thing in 25 cycles with the mux of
"Timing wheel". There the clear is not dropped but waits, because a scan
goes before a clear. The scan of row 1 issues in the cycle when software
queues the re-arm. The arm is sent while that scan is in its data stage,
and the expire follows it one cycle later.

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

Without ``REVOLUTION_CHECK`` the messages model finds this in 11 steps:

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
* **Write register.** The context write register is loaded at the edge
  where ST decides the write and keeps its value after the SRAM has taken
  it, so it forwards both in the ``cw_valid`` cycle and later.

Running the models
------------------

``make model``, or ``model/murphi/run_models.sh [build folder]``, needs
``rumur`` and a C compiler. It prints one line per run and exits with 1
when a run fails, does not finish in 300 s or does not find the expected
counterexample, and with 2 when a tool is missing.
