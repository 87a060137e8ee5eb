Lane pipeline
=============

The lane partition ``rxp_lane`` owns the 256 messages of its lane.
Fragments and expires pass a pipeline of three stages, and every change
they make to a message is decided in the last of them, the state stage.
Arms, base writes and reserved operations are decided at the head of the
control buffer, in the control stage beside the pipeline, so they take no
pipeline cycle. The pipeline takes one operation per cycle. It stops only
for staging, for bitmap write buffer space and for its own wait rules, as
listed under Stalls below. Ports, operations and their outcomes
are given in "Mallorca-RXP interface", sections "Message protocol" and
"Lane partition ports". This note gives the cycle-level design behind them.

Cycles are counted as in the interface: a cycle is named by the rising edge
of ``core_clk`` that ends it, and "in cycle c" means the value a register
holds between edges c-1 and c.

Parameters and storage
----------------------

==================  =======  ==================================================
Parameter           Value    Meaning
==================  =======  ==================================================
STAGING_ENTRIES     2        staging entries, 2 to 4 accepted
FRAG_CREDITS        6        fragment buffer entries
CTL_CREDITS         4        control buffer entries
WB_ENTRIES          4        write buffer entries per bitmap bank (fixed)
==================  =======  ==================================================

=====================  ===================  =====================================
Store                  Kind                 Contents per message index
=====================  ===================  =====================================
state table            flip-flops           state (FREE, ARMED), arrived count
                                            (8 bits)
context store          one 256x128 SRAM     base[63:6] in bits 57:0, count_m1
                                            in 65:58, slot in 73:66, gen in
                                            79:74, revolution in 88:80, zero
                                            above
bitmap bank b (0..3)   one 256x64 SRAM      bit ``k`` of row ``m`` is fragment
                                            ``4k + b`` of message ``m``
=====================  ===================  =====================================

The state flags run on the free clock with an enable, so that their reset
needs no clock gate. The arrived counts of each message sit behind a clock
gate of their own, which is opened by a state write to that message and,
for every message, in the cycle after a reset cycle. The table has two
write ports: ST's, which writes the flag and the count, and the control
stage's, which only sets an arm's flag.

Fragment ``i`` therefore lives in bank ``i[1:0]``, bit ``i[7:2]``. A bitmap
word is only meaningful while its message is ARMED, because every arm
clears the four words of its row. The SRAM contents after power-up are
never used: every message is FREE after reset, and an arm writes the
context fields it owns and clears the bitmap. The base is random until the
first base write of the message.

Pipeline
--------

A fragment or an expire enters from the head of its input buffer into the
issue stage (IS), moves to the access stage (AC) and then to the state stage
(ST). AC and ST advance at every edge that does not fall in a hold, and the
IS operation moves on only when it fires (see Firing and holds). A stage
without an operation holds a bubble.

==========  ============================================  ===========================================
Stage       Reads                                         Writes (at the edge that ends the cycle)
==========  ============================================  ===========================================
buffer      ``frag_`` and ``ctl_`` inputs                 fragment and control buffers
issue       buffer heads, write buffer rows, claims       IS register (operation and its bank flags),
(into IS)                                                 pops the buffer, credit pulse next cycle
IS          IS register, drives the SRAM addresses        context read unless skipped, bank ``b``
                                                          read when the bank flag ``rd[b]`` is set
AC          state table at ``msg`` (256:1 mux) with the   ST registers: state, arrived count, context
            state bypass, SRAM read data, the context     bits 79:0, the check flags, the fragment's
            landing register or ST's context, bitmap      new bitmap word, and the payload or expire
            forwarding                                    record (context landing register during a
                                                          hold)
ST          ST registers only                             state table, write buffers, staging,
                                                          ``whl_``, ``frag_drop``
control     control buffer head, state table at the       context write register, state table,
            head's ``msg``, context read data             zero-word register, ``whl_``,
                                                          ``ctl_accept``, ``ctl_reject``, pops the
                                                          control buffer
staging     head entry                                    ``out_`` (the head entry, selected)
==========  ============================================  ===========================================

A message changes only in ST and in the control stage, and never in both
for one message at a time (see Control stage). Every check that ST decides
on is made in AC and registered as the operation moves to ST, so ST decides
from flip-flops alone. With no stall, an operation taken into a buffer
at edge k is in IS in cycle k+2, in AC in cycle k+3 and in ST in cycle k+4,
and its results are in their registers from edge k+4.

Input buffers and credits
-------------------------

The fragment buffer (6 entries) and the control buffer (4 entries) are
first-in first-out buffers. The control operations and the fragment headers
move up so that the oldest is always in entry 0, and the issue logic reads
the heads straight from flip-flops. Fragment payloads stay where they were
written and are selected by a one-hot read pointer, which saves a 512-bit
shift mux per entry. An input with ``frag_valid`` or
``ctl_valid`` high at edge k is written at edge k and can be the head in
cycle k+1. The top never offers more operations than it holds credits for.
An arrival into a full buffer is an error, caught by an assertion.

When an operation leaves a buffer at edge k (a fragment or an expire is
issued into IS, or the control stage decides its head), ``frag_credit`` or
``ctl_credit`` is high in cycle k+1 for exactly one cycle. Both buffers can
be written and popped at the same edge.

Issue
-----

In each cycle the issue logic offers one candidate to IS. The candidate is
the control buffer head when it is an expire, and otherwise the fragment
buffer head. A fragment head never overtakes a waiting expire, even when
the expire cannot issue. A fragment head waits while:

* the control buffer head is an operation on its message,
* the context write register holds a write of its message that has not
  reached the SRAM, or
* the zero words of an arm of its message have not all reached their write
  buffers.

An expire waits for the last two in the same way, and also while an arm's
state write and set wait (Control stage, step 4), up to the cycle that
makes them: it issues in that cycle, and its state read in AC finds the
arm's flag. These rules keep every
operation in the pipeline clear of the control stage's writes, so the
pipeline needs no forwarding from it.

The candidate is issued at the end of the cycle when IS is free (empty, or
its operation fires in this cycle, see below) and its write buffer claims
are granted. For each bank ``b`` the candidate touches, a hit is computed:
row ``msg`` is in a valid entry of the bank's write buffer that is not
draining in this cycle.

=============  ======================  ======================  ===========================
Operation      Context read            Bank ``b`` read         Claim on bank ``b``
=============  ======================  ======================  ===========================
fragment       yes, unless skipped     ``b = frag[1:0]`` and   same as the read
                                       no hit
expire         yes                     every bank without hit  none
=============  ======================  ======================  ===========================

A fragment skips its context read when the operation in AC, which moves to
ST as the fragment fires, is on the same message. The flag is registered
from the next contents of IS and AC. In AC the fragment then takes the
context that the operation ahead registered into ST.

The claims on bank ``b`` in a cycle are its valid write buffer entries plus
the operations in IS, AC and ST that hold a claim on ``b``, plus one while
an arm's zero word for ``b`` waits and its row has no entry. A candidate
that needs a claim on bank ``b`` is issued only when that number is below
``WB_ENTRIES``. A claim is held until the operation leaves ST, whether or
not the operation then writes the bank. An entry that drains in the current
cycle is still counted.

Firing and holds
----------------

``hold`` is a register. It is set at an edge and acts in the following
cycle, so every SRAM control comes from a register through at most one gate
and one mux. It is set for cycle c+1 when an operation will be in ST in
cycle c+1 and either staging will hold ``STAGING_ENTRIES`` entries after
edge c, or a wheel set is sent in cycle c and the operation that will be
in ST is an expire (see Wheel requests and pulses). While
``hold`` is set, IS does not fire, ST decides nothing and no stage advances.
IS may still be loaded if it is empty. Write buffer drains, the context
write and the control stage go on.

The IS operation fires in a cycle when IS is valid and neither ``hold`` nor
the control stage's yield (see Control stage) is set.
Only a firing operation reads SRAM for the pipeline, and it moves to AC at
the end of that cycle. Its context read lands in a register at the next
edge: through the AC selection into the ST registers when that edge
advances the pipeline, and into the context landing register when ``hold``
is set. A bitmap bank instead reads the AC operation's row again in every
held cycle, because the SRAM output is not kept in a cycle without a read,
and the row cannot change while the operation is in flight. An operation
that waited in AC takes its context from the landing register and its
words from the last read when it moves on.

Control stage
-------------

The control stage works on the head of the control buffer when it is an
arm, a base write or a reserved operation, and decides it in place. The
head leaves the buffer at the edge of its decision. Its steps:

1. The head's state is read from the state table and registered in every
   cycle. The head is settled in a cycle when, in the cycle before, it was
   already the head and IS, AC and ST held no operation on its message.
   Since a fragment of that message cannot issue while the head is on it,
   the registered state is then current.
2. An arm reads its context row for the base, in a cycle when the pipeline
   does not read the context SRAM and both the context write register and
   the zero-word register are empty. The base arrives in the next cycle.
3. A base write or a reserved operation is decided in the first cycle when
   it is settled and the writes of the last arm or base write are done. An
   arm is decided in the cycle its base arrives, if it is settled, and
   otherwise reads its base again.
4. An arm that acts then sets ARMED through the control stage's port of
   the state table and sends its wheel set, in the first cycle when no set
   was sent in the cycle before and ST sends no early expire's set, so
   that set requests stay two cycles apart. Expires wait at issue
   meanwhile, so this step waits only for a set in the cycle before and
   for the early expires already in flight, two cycles each.

=============  ========  ===================================================
Operation      Acts when Result
=============  ========  ===================================================
base write     FREE      context write ``{base, count_m1 = 0, slot = 0, gen =
                         0, revolution = 0}``, ``ctl_accept`` pulse
arm            FREE      context write of the read base with the arm's
                         count_m1, slot, generation and revolution
                         (``ctl_arg`` bits 30:22), zero words for all four
                         banks, ARMED and the wheel set (index, arm slot)
                         as in step 4, ``ctl_accept`` pulse
either, ARMED  never     ``ctl_reject`` pulse, nothing else
reserved (3)   never     nothing
=============  ========  ===================================================

The context write goes into the context write register and reaches the
SRAM in the first cycle when neither the pipeline nor the control stage
reads it. The zero words go into the zero-word register (row and one flag
per bank), and the state write and set wait beside it (step 4). Bank ``b``
takes its word into its write buffer in a cycle when ST does not write that
bank and the buffer has an entry for the row or an unclaimed free entry.
Every control operation gives its pulse in the order the lane received
them, because the control stage decides the head only.

When the base read, the context write or a zero word has waited four
cycles in a row for the pipeline, a register makes IS skip firing in the
next cycle. That frees the context SRAM in that cycle and the banks' write
ports two cycles later. These steps therefore wait at most four cycles in
a row, and the pipeline gives up at most one cycle in five to them, only
while the control stage is held this way. The state write and set of step
4 need no cycle of the pipeline, because the flag has a port of its own
and a FREE message always holds arrived 0. A close and an acting expire
write 0, and so does the clear after a reset.

Bitmap banks and write buffers
------------------------------

Each bank has a write buffer of four entries (valid, row, 64-bit word).
Rows in one write buffer are distinct, so an entry holds the newest word of
its row. A bank does at most one access per cycle: a read for the IS
operation that fires, a repeated read for the AC operation during a hold,
or else a drain. An entry drains in a cycle when it was chosen for that
cycle and the bank is not read in it.

Drain rule
  In cycle c-1 the lane chooses the entry to drain in cycle c. It is the
  lowest-numbered valid entry that is not draining in cycle c-1 and whose
  row differs from the message index of both buffer heads and of every
  valid operation in IS, AC and ST that touches the bank, all as seen in
  cycle c-1. A fragment touches only bank ``frag[1:0]`` (the fragment
  buffer head too), and an expire touches all four, so the zero words of
  an arm in the banks that its message's fragments in flight do not use
  can drain. The entry
  number is registered and the choice is made again in every cycle. In
  cycle c the chosen entry's row and word are written to the SRAM straight
  from the entry, and the entry is freed at edge c, unless the bank is read
  in cycle c, in which case the entry stays valid. The entry cannot change
  between choice and drain, because ST writes only the entry of its own row
  or an invalid entry.

Hit rule
  At issue, a hit skips the read (see Issue). In AC, in the cycle the
  operation moves to ST, the word of bank ``b`` for message ``msg`` is, in
  this order: the word that ST writes into row ``msg`` of bank ``b`` in that
  same cycle, the write buffer entry of row ``msg``, and otherwise the word
  read when the operation fired (or read again during a hold).
  Because a row is never drained from a bank while an operation on it that
  touches the bank is in flight, an operation that skipped its read still
  finds the entry, and an operation that read a stale word finds the newer
  entry. No write to row ``msg`` can
  follow that cycle before the operation decides in ST, because only the
  operation in ST writes the buffers for a row that the pipeline holds.

A fragment keeps only the word of its own bank. AC registers the bit
``word[frag[7:2]]`` as the duplicate flag and ``word | (1 << frag[7:2])`` as
the word to write. An expire keeps no word, because AC builds its holes from
the four words and registers the record in place of the payload.

ST writes a write buffer at its edge: an accepted fragment writes its
registered word into bank ``frag[1:0]``. A waiting zero word of an arm is
written in a cycle without that write. Either goes into the entry of its
row when there is one and it is not draining in that cycle (replacing its
word), and otherwise into the lowest-numbered invalid entry. The claims
guarantee a free entry. A zero
word that finds an entry of the earlier use of its row overwrites it, so a
word of the earlier use can never reach the SRAM after the arm's zero word.

Context store
-------------

The context SRAM has one port. In each cycle it serves, in this order, the
read of the IS operation that fires without skipping, the control stage's
read of an arm's base, and the drain of the context write register. The
control stage reads only while the write register is empty, so a drain
waits only for the pipeline's reads. The write register holds one write
(row and word) and a flag that is set until the SRAM has taken it.

In AC the context of ``msg`` is the context registered into ST by the
operation ahead when the fragment skipped its read, and otherwise the word
read when the operation fired (from the landing register after a hold).
No forwarding is needed, because no operation in the pipeline shares a
message with a context write that has not reached the SRAM, and the
control stage writes no message that the pipeline holds. AC selects all 89
bits, but only bits 79:0 are registered into ST. The revolution is used by
the early check in AC and nowhere else.

State stage decisions
---------------------

The state and arrived count enter ST from the state table read in AC. When
the operation in ST in that same cycle decides on the same index, its new
state and count are taken instead (the state bypass). AC also compares the
context and bitmap with the operation and registers the results as flags:
generation equal, ``frag <= count_m1``, duplicate bit, expire slot equal,
expire early, and arrived count equal to count_m1. The operation in ST then
acts as follows.

=============  ===================================  ===================================================
Operation      Acts when                            Result
=============  ===================================  ===================================================
expire         ARMED, context slot equals the       FREE, arrived 0, record entry into staging
               expire slot, not early               (``expired`` 1, holes)
expire, early  ARMED, context slot equals the       stays ARMED with its count and bitmap, wheel set
               expire slot, early                   (index, context slot), no record. Any other
                                                    expire changes nothing
fragment       ARMED, gen equals context gen,       bit into the write buffer, arrived + 1, write
               ``frag <= count_m1``, bit clear      entry into staging. If arrived equalled count_m1:
                                                    FREE, arrived 0, record goes with the write, wheel
                                                    clear (index, context slot)
=============  ===================================  ===================================================

A fragment that fails is dropped with ``frag_drop`` and the code of the
first failing check, in the order of the table (0 unarmed, 1 stale, 2 range,
3 duplicate). The holes of an expire record are bit ``i`` set for every
``i <= count_m1`` whose bit in bank ``i[1:0]`` is clear. The write address
is ``base[63:6] + frag``, in units of 64 bytes. It is computed in ST from
the registered context, using a prefix adder on the low byte and a selected
increment above it.

Early expires
-------------

An arm carries the revolution of its deadline in ``ctl_arg`` bits 30:22,
and an expire the revolution of the scan that read its row in bits 16:8.
"Timing wheel", Revolutions, derives both. In AC the lane subtracts the
expire's revolution from the armed one in the forwarded context, modulo
512:

======================  =====================================================
Difference (mod 512)    Expire is
======================  =====================================================
0                       on time, and closes the message
1 or 2                  early: the scan read the row one or two revolutions
                        before the deadline's, or 510 or 511 revolutions after
                        it (Timing wheel note, Revolutions)
3 to 511                late, and closes the message
======================  =====================================================

The result is registered into ST as the early flag, next to the slot flag.
An early expire that finds the message ARMED with its slot leaves the
state, count, bitmap and context as they are, pushes nothing into staging
and asks the wheel to set the message's bit again in the same row. A
later scan of the row reads the bit again, and the first expire that is
no longer early closes the message. An early expire that fails the slot
or state check is ignored like any other.

Staging and ``out_``
--------------------

Staging is a first-in first-out buffer of ``STAGING_ENTRIES`` entries,
written in place and read through a one-hot read pointer, so ``out_`` is
driven from flip-flops through one AND-OR level. ``out_valid`` is a
register of its own, set when staging is not empty after the edge. ST adds
at most one entry per cycle, and ``out_`` removes at most one. An entry is
one of:

* a write (address, payload) of an accepted fragment,
* an expire record.

Every entry also holds the closing flag and the message's count_m1 and
generation from the registered context. The port shows them on
``out_closing`` and ``out_result``, so the write of a closing fragment
carries its completion record (``expired`` 0, holes zero) and leaves in
one transfer. The port shows an expire record with zero address and zero
data above bit 270, whatever the entry holds there, so an expire stores
only bits 270:0 of its record.

So ``out_`` carries writes and records in exactly the order that ST decided
them, one entry per transfer, with no arbitration between the two kinds.
The staging count after edge c, on which ``hold`` depends, counts the
entries that remain after that edge's transfer.

Wheel requests and pulses
-------------------------

``whl_valid``, ``frag_drop``, ``frag_drop_code``, ``ctl_accept`` and
``ctl_reject`` are registers loaded at the edge that ends the deciding
cycle, so each is high for one cycle. Like ``frag_credit``, ``ctl_credit``
and ``out_valid`` they drive their ports straight from the register.
``whl_msg`` and ``whl_slot`` load only with a request and otherwise keep
their values.

==============================  ===============  =======================================
Decision                        Where            Pulse or request
==============================  ===============  =======================================
arm that acts                   control stage    ``ctl_accept``, and a set of (index,
                                                 arm slot)
base write that acts            control stage    ``ctl_accept``
arm or base write, ARMED        control stage    ``ctl_reject``
early expire                    ST               a set of (index, context slot)
closing fragment                ST               a clear of (index, context slot)
dropped fragment                ST               ``frag_drop`` with its code
==============================  ===============  =======================================

An operation makes at most one wheel request. ``whl_`` has no ready, and
the top's wheel sequencer takes a request in every cycle. Set requests are
at least two cycles apart: the control stage sends no set in the cycle
after a set or beside an early expire's set, and an expire waits in AC for
one cycle after any set (see Firing and holds). When an arm's set falls in
the cycle of a closing fragment's clear, the set is sent and the clear is
dropped. Like a clear that the wheel's full queue drops, it costs at most
a needless expire, which finds the message FREE or with another slot.
Every arm
and base write gives exactly one pulse, on ``ctl_accept`` or
``ctl_reject`` and never both, in the order the lane received them.
Expires and reserved operations give no pulse.

Stalls and bypasses
-------------------

These are all of them.

=============================  ================================================================
Stall                          Condition
=============================  ================================================================
staging hold                   ``hold`` as above: staging full after the last edge and an
                               operation in ST
expire after a set             ``hold`` for one cycle after a wheel set when an expire would
                               decide next
write buffer claim             candidate needs a claim on a bank whose claims equal
                               ``WB_ENTRIES``, so nothing is issued
expire first                   a waiting expire blocks the fragment head
message waits                  a fragment or expire waits while its message has a control
                               operation at the head (fragment only), a context write not yet in
                               the SRAM or a zero word not yet in a write buffer, and an expire
                               while an arm's state write and set wait, up to the cycle that
                               makes them
control waits                  the control stage waits for its settled cycle, the context port,
                               the writes of the last arm or base write and the set spacing, as
                               listed under Control stage
yield                          IS does not fire for one cycle after a control step has waited
                               four cycles in a row
=============================  ================================================================

=============================  ================================================================
Bypass                         From, to
=============================  ================================================================
state bypass                   decision in ST to the state read of AC, same index
context skip                   ST's registered context to a fragment in AC, same index
bitmap                         ST's bitmap write and the write buffer entry to AC, same bank
                               and row (hit rule)
landing register               context read data held while ``hold`` is set, and the banks'
                               reads repeated in each held cycle
=============================  ================================================================

Rates
-----

* One fragment per cycle while every claim is granted and staging drains.
  Consecutive fragments of one message claim one entry in each bank for
  the first fragment on that bank, and hit afterwards. Interleaved
  fragments of up to four messages hit the same way. A closing fragment
  costs nothing more, because its record leaves with its write.
* Arms, base writes and reserved operations cost the pipeline no cycle
  while it leaves them free cycles: an arm's base read and a context write
  each need a cycle in which the pipeline does not read the context SRAM
  (any cycle without a fragment, and any fragment that follows an
  operation on its own message), and a zero word a cycle in which ST does
  not write its bank. An arm's state write and set take no such cycle. A
  base read, context write or zero word that finds none for four cycles
  takes one (see Control stage), so an arm can cost up to three cycles and
  a base write one. A fragment of a message whose control
  operation is at the head waits for it, and so does the fragment behind
  it in the buffer.
* An expire takes a pipeline cycle. It takes one more when it would
  decide right after a wheel set. Behind an arm it waits at issue until
  the cycle of the arm's state write and set and issues in that cycle, so
  an expire written right behind an arm costs no cycle of its own beyond
  its pipeline cycle.
* Worst case, every fragment on one bank in rows that miss its write
  buffer: one fragment per two cycles.
* With ``out_ready`` held low, staging fills after ``STAGING_ENTRIES``
  writes or records, then the pipeline holds and the fragment buffer fills.
  After a hold the lane loses one cycle, because ``hold`` is registered.

Latency
-------

Counted with an empty lane, ``out_ready`` high and no stall. An input
sampled at edge k:

====================================  ==========================================
Path                                  First edge with the output high
====================================  ==========================================
``frag_valid`` to ``frag_credit``     k+2
``ctl_valid`` to ``ctl_credit``       k+2 for an expire, k+3 for a base write
                                      or an arm
fragment to ``out_valid`` (write)     k+5, a closing fragment's record with it
expire to ``out_valid`` (record)      k+5
arm to ``whl_valid`` (set)            k+4
early expire to ``whl_valid`` (set)   k+5
closing fragment to ``whl_valid``     k+5
fragment to ``frag_drop``             k+5
base write to ``ctl_accept``          k+3, and the same to ``ctl_reject``
arm to ``ctl_accept``                 k+3, and the same to ``ctl_reject``
====================================  ==========================================

Reset
-----

``core_rst_n`` is synchronous, driven by a register of the top. At the
first edge at which it is sampled low every message becomes FREE, and both
buffers, the three stages, the write buffers, staging, the read and landing
flags,
the control stage's flags, the zero-word and state-write flags, the yield,
``hold`` and every output register are cleared. A context write that waits
in its register still reaches the SRAM in the first cycle of the reset, and
its flag is cleared at the next edge, because its base write or arm has
already given its pulse.
``out_valid``, ``whl_valid``, ``frag_credit``, ``ctl_credit``,
``frag_drop``, ``ctl_accept`` and ``ctl_reject`` are therefore low from
that edge until the end of reset. In the cycle before it they still show
the values of the last cycle out of reset, and the top holds its own ports
low in that cycle.

Payload, context and word registers are not reset, because nothing reads
them before they are written, and the flags above mark the rest. The
arrived counts are written 0 in the cycle after each reset cycle, through
their clock gates, which a register of the reset opens because
``core_rst_n`` itself comes too late in the cycle for a gate. Every
flip-flop with a reset runs on the free clock.
SRAM contents are left as they are, since no operation uses them before an
arm or base write has written them.

Unit bench
----------

``tests/lane/run.sh`` builds ``tests/lane/lane_tb.sv`` with Verilator and
checks every ``out_``, ``whl_``, drop and reject output against a
behavioural model of the message protocol. The model takes operations in
the order the lane pops its buffers, so it checks outcomes and not the
issue order itself. The bench covers in-order, reversed and duplicate
fragments, stale generations, out-of-range and unarmed fragments, an arm
followed by a fragment of the same index at offsets 0 to 5 cycles, an arm
of another message at offsets 0 to 10 into a stream with one dropped
fragment, arms and expires under streams that leave the control stage no
free SRAM or state cycle, a base write accepted just before a reset, a
fragment that waits behind a held pipeline while the arm of its message is
decided, a base write of a message right behind its arm (idle at spacings
0 to 4, and 0 to 9 under another message's stream), four arms decided
during a stream of 200 fragments, each of whose sets must leave one edge
after its ``ctl_accept``, an arm whose set meets a closing fragment's
clear, a last
fragment meeting its expire at offsets -4 to 4, address carries,
back-pressure on ``out_``, messages of four fragments back to back, a reset
of four cycles with staging full followed by an arm in the first cycle
after it, and random traffic on 8 to 128 messages. Every output must be
low at each edge in reset after the first. The bench fails unless holds,
landings in both SRAM paths, context skips, control decisions in a cycle
that also issues a fragment, zero words that wait for a bank, bitmap
forwarding from ST's write, claim stalls and context writes have all
occurred. Since both buffers pop in one cycle only for operations on
different messages, the model takes the control operation first. It
checks sets in order and clears in order, each kind on its own, because
the control stage and ST send them. A missing clear is accepted only when
a set leaves in its cycle beside the message's closing write, which holds
while ``out_ready`` is high. It
counts the ``ctl_accept`` pulses against its model and fails when
``ctl_accept`` and ``ctl_reject`` are high together, and when messages of
four fragments back to back take more than one cycle per fragment.

Early expires are driven by ``test_revolutions``. It arms one message at
revolutions 0, 1, 2, 255, 256, 257, 384, 510 and 511 and expires it, in its
slot, at gaps (the arm's revolution minus the expire's, modulo 512) of 0,
1, 2, 3, 255, 256, 257 and 511, draining the lane after each operation.
Gaps 1 and 2 must leave the message ARMED with a set of its index and slot
on ``whl_``, the fragment sent next must be written, and an expire at the
other early gap and then one at the deadline's own revolution must follow
with a second set and the record. Every other gap must close the message
with its record. Every other step's arms and expires carry revolution 0,
and since this step drains between operations, the unit bench never sees
the hold that follows an early expire's set beside other traffic. That
hold, and early expires made by the wheel, are covered by the top-level
testbench only (the step "axi scanner behind" of the ``axi`` run), where
every early expire must be set again and the message must close at its
deadline. In the step "race arm and early expires" of the
``races`` run, an arm waits in lane 2 behind two early expires, and five
rounds move its base read a cycle at a time, so that its set meets theirs
in some round and must wait.

========================================  ========
Figure (STAGING_ENTRIES 2)                Measured
========================================  ========
fragment to ``out_valid``                 5 edges
expire to ``out_valid``                   5 edges
base write to ``ctl_accept``              3 edges
arm to ``ctl_accept``                     3 edges
arm to ``whl_valid``                      4 edges
consecutive fragments of one message      1.00 cycles per fragment
four messages interleaved                 1.00 cycles per fragment
messages of four fragments back to back   1.00 cycles per fragment
every fragment on bank 0, rows missing    1.95 cycles per fragment
========================================  ========
