Timing wheel
============

The wheel holds the deadline of every armed message. It is four
``rxp_sram_256x256`` memories at the top, memory k for lane k, with one row
per deadline slot and one bit per message index of that lane. Each memory
has its own sequencer, owed-tick counter and walker, so the four lanes are
scanned independently. One tick timer is shared by all four. The walker of
lane k feeds expires into lane k's control mux, where they share the
``ctl_`` bus with the descriptors that software queued over APB.

Cycles are named as in the interface note: cycle e is the cycle that ends
at rising edge e, and edge 0 is the first ``core_clk`` edge at which
``core_rst_n`` is sampled high. Every top register that is not in a
synchronizer has a synchronous reset, so edge 2 is the first edge at
which top registers leave their reset values.

Sequencer
---------

The memory has one port, no write mask, and returns read data in the cycle
after the read. Every operation on a row is therefore a read, a wait while
the data leaves the macro, and a write. We call the three cycles of an
operation issued in cycle e its stages:

=======  =========  ==========================================================
Cycle    Stage      Action
=======  =========  ==========================================================
e        issue      memory read of the row, captured at edge e
e+1      data       read data leaves the memory and is captured at edge e+1
                    in the row register (a set or clear) or in the walk
                    register (a scan)
e+2      write      memory write of the row, captured at edge e+2
=======  =========  ==========================================================

The written value is the row register with bit ``msg`` set (set request) or
cleared (clear request). A scan writes zero, so a tick reads and clears its
row in one operation.

The port is shared by the read of one operation and the write of another.
An operation may issue in cycle e only if no operation is in its write stage
in cycle e, that is, only if none issued in cycle e-2. With requests always
waiting, issues therefore come in pairs: cycles e and e+1 issue, e+2 and e+3
carry the two writes, and e+4 issues again. The sequencer completes two
operations every four cycles at best.

Row forwarding
~~~~~~~~~~~~~~

Two operations issued in consecutive cycles e-1 and e overlap: the second
reads its row at edge e, before the first writes at edge e+1. When both are
on the same row, the second operation's row register (or the walk register,
for a scan) takes the write data of the first at edge e+1 instead of the
memory output. No other pair of operations overlaps, because an operation
issued in e-2 blocks issue in e. With this one bypass every operation sees
the effect of every operation issued before it, so the wheel behaves as if
each operation were applied whole in its issue cycle, in issue order.

Clear after reset
~~~~~~~~~~~~~~~~~

SRAM contents are random after power-up and in gate-level runs, so the
sequencer clears all 256 rows after every core reset. It writes zero to row
r in cycle r+3 (captured at edge r+3), rows 0 to 255 in turn, and nothing
else uses the port meanwhile. The clear ends at edge 258, where the wheel
becomes ready (STATUS bit 0) and the tick timer starts. The first operation
can issue in cycle 259. No request can arrive during the clear, because
descriptors are held in the APB domain until the wheel is ready, so no
message is armed.

Requests and queues
~~~~~~~~~~~~~~~~~~~

A lane sends set and clear requests on ``whl_``, which has no ready. Each
request is captured in a station register at the top one edge after the
lane drives it, and is entered in a queue at the next edge. A request that
the lane drives in cycle x is in the station in cycle x+1, in its queue
after edge x+1, and can issue in cycle x+2 at the earliest.

* Sets go into an eight-entry set queue and are never refused.
* Clears go into a four-entry clear queue. A clear that meets a full clear
  queue (four entries in the cycle it is in the station, whatever leaves the
  queue in that cycle) is dropped. A dropped clear only costs an expire that
  the lane ignores, because the message is FREE or armed in another slot.
* When a set is entered, every clear in the clear queue with the same row
  and bit is cancelled, except one that issues in that same cycle. A
  cancelled clear is removed when it reaches the head, in a cycle of its
  own, without using the port.

The cancel keeps a clear of an earlier use from landing after the set of a
re-arm in the same slot, which the set-first priority below would otherwise
allow. A clear that issued before the set is applied before it, and a clear
made by the new use is made after its set, so it stays behind it.

Issue priority
~~~~~~~~~~~~~~

In every cycle in which the port allows an issue, the sequencer takes the
first of:

1. the head of the set queue,
2. a scan, when a tick is pulsing in this cycle or at least one tick is
   owed, the walk register is empty, and no scan is in its data stage,
3. the head of the clear queue, when it is not cancelled.

Scans read rows in order. The first scan after a reset reads row 0, and the
row number increases by one, modulo 256, with each scan.

Why a set is never dropped
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sets come from the lane's arms and from its early expires (see
Revolutions). A row with many early bits gives one set per expire, faster
than the two per four cycles that the sequencer completes, so the lane
paces them: a lane that has just asked for a set holds its pipeline for one
cycle. After an arm the hold overlaps the cycle that the arm's context
write already costs the pipeline, so a stream of operations loses no more
than before, and only early expires pay for it. Set requests therefore
reach the station at least two cycles apart.

While the set queue holds an entry, its head issues within two cycles,
because it waits at most for two write stages. With requests two cycles
apart, an arriving set finds at most one other in the queue, so the queue
never holds more than two of its eight entries. The RTL asserts that a set
never meets a full set queue.

Ticks
-----

The tick timer counts ``core_clk`` cycles. It is loaded with I-1 at edge
258, where I is the TICK_INTERVAL register (1024 after a core reset). At
every later edge it is reloaded with I-1 if it was zero and decremented
otherwise. A tick pulses in every cycle in which the timer is zero, so tick
n pulses in cycle 258 + (n+1)*I and is taken at that edge. The reload reads
TICK_INTERVAL at the tick, so a new interval takes effect from the tick
after the next one.

The timer also counts the ticks taken in 17 bits, the revolution in bits
16:8 and the row in bits 7:0, so the count is the number of the next tick.
The row of the latest tick, which STATUS bits 15:8 return, is the count's
row minus one, and zero before tick 0. This is the row of the shared tick,
and a lane whose walk is held may still be scanning an earlier row.

Owed ticks
~~~~~~~~~~

Each sequencer keeps a count of owed ticks. At every edge the count rises by
one if a tick pulsed in the ending cycle and falls by one if a scan issued
in it, so a tick that finds the sequencer free is scanned in its own cycle
and never counted. A scan waits for the walk of the previous row to finish,
and back-pressure on ``ctl_`` stalls the walk, so ticks accumulate while a
lane is held and are then scanned in order. An expire can thus be late by
the time the walk was held, and no row is skipped. When more than 256
ticks are owed, the count falls by 256 at the next edge and the scan count
rises by 256, so the next scan reads the same row with its revolution one
higher. Each row is then read at most one revolution later than it would
have been. The count never exceeds 257, and the RTL asserts this bound, on
which the revolution check below rests.

Walk
----

The walk register holds the 256 bits of the scanned row and its row number.
In every cycle the walker offers the lowest set bit to the lane's control
mux as an expire (``ctl_op`` 2, ``ctl_msg`` the bit index, ``ctl_arg[7:0]``
the row and ``ctl_arg[16:8]`` its revolution). At the edge where the mux takes it, the bit is cleared. The walk
register is empty when all 256 bits are zero, and the next scan can issue
in the following cycle. A row with m set bits takes at least m cycles to
walk, and longer when the lane's control credits run out.

The find-first-set over 256 bits is done in one cycle as a two-level tree:
the first non-empty group of 16 bits, then the first bit within it. It sits
between the walk register and the control register.

Control bus arbitration
-----------------------

Each lane has a control mux that drives the lane's ``ctl_`` bus through two
registers: the control register beside the wheel and the station at the
lane's end. An operation that the mux sends in cycle e is in the control
register after edge e, in the station after edge e+1, and the lane samples
``ctl_valid`` at edge e+2.

* The mux holds a credit count for the lane's control buffer,
  ``CTL_CREDITS`` (4) after a core reset. It sends at most one operation
  per cycle, and only while the count is above zero or a credit is
  returning in that cycle. A sent operation takes a credit at the edge it
  is sent. Each ``ctl_credit`` pulse is captured in a return register at
  the next edge, and its credit can be spent in the cycle that follows.
* Its two sources are the walker's expire and the descriptor at the head of
  the pair buffer, when that descriptor is for this lane (``msg_id[1:0]``).
* An arm of index m is held while bit m is set in the walk register or a
  scan is in its data stage. Base writes are never held.
* When only one source has an operation, it is sent. When both have one,
  the source that was not sent last goes first, so expires and descriptors
  alternate under load and neither waits more than one turn. A held arm
  counts as no operation, so the walker sends alone until the arm is free.

The pair buffer is the core end of the descriptor crossing. It takes up to
two descriptors per handshake, but only while the pair buffer is empty and
the wheel is ready, and releases them in queue order, one every three
cycles at most. Descriptors of one lane therefore reach the lane in the
order software wrote them. Expires and descriptors meet on one ordered bus,
so the lane sees an expire and an arm of the same index in the order the
mux sent them, and the interface note gives the outcome of either order.

Arm hold
~~~~~~~~

The hold keeps a stale expire ahead of a re-arm. When the wheel clear of a
completed message is dropped, or still waits behind a scan, its bit stays
in the row. The scan can read that bit just before software re-arms the
message with the same slot. Without the hold the mux could send the arm
first, and the stale expire would then find the new use ARMED with its
slot and, without the revolution check, close it a revolution early, with
every fragment missing. The Murphi models found this case (Finding 1 in
the model-checking note).

With the hold, every expire that the walker holds or is about to load for
index m reaches the lane before the arm. The lane finds the earlier use
closed and ignores it. A scan of row r that issues in the cycle when the
arm is sent is not covered. If the arm's slot is r, that scan is the new
use's deadline, so an expire from it closes the new use on time.

The hold ends once the walker has sent the expire of index m, because the
walker sends alone while the arm waits, and a scan in its data stage holds
the arm for one cycle. The head of the pair buffer waits with the arm, so
descriptors still leave in queue order.

Since the revolution check, a stale expire that overtakes a re-arm finds
the new use's deadline a revolution ahead and is taken as early, so the
hold no longer shows at the ports: with the hold removed, every bench run
still passed. The hold stays in the design, and only the Murphi lane
pipeline model checks it (its run without the hold finds the stale expire,
since that model has no revolutions).

The mux copies the index and kind of the head descriptor at the edge after
the head appears, looks up bit m from that copy in the next cycle, and
registers the decision whether the head may be sent. The copy loads only
while the head is for the mux's lane, so each lane keeps a copy of its own
beside its walk register (the four lanes share the descriptor bus, and
copies loaded in every cycle would be equal registers, which synthesis
merges). This keeps the head
mux of the pair buffer, the limit of eight undecided descriptors and the
256-bit select of bit m out of the send path, and it puts the select in a
cycle of its own, after the head mux. A head that is valid for a lane and
not taken at an edge is still the head after it, because the pair buffer
loads only while it is empty and only the lane that owns the head can take
it. Between loads the walk register only loses bits, so a bit that was
clear before the edge is still clear after it. A descriptor therefore waits
two cycles at the head before it can be sent, an arm also waits in the
cycle after a load of the walk register, and the pair buffer releases at
most one descriptor every three cycles. These extra cycles only delay a
descriptor, which costs nothing at the rate of one descriptor per 20 ns.

Expiry latency
--------------

A lone expiry, with the lowest set bit of a row whose tick finds the
sequencer and the walker free, is first sampled high on ``cpl_valid`` at
edge T+12, 12 cycles as the interface counts them. The limit is 14.

=======  ==============================================================
Edge     Step
=======  ==============================================================
T        tick pulses and the scan issues, memory read of the row
T+1      row captured in the walk register
T+2      lowest bit taken by the control mux, control register loaded
T+3      station at the lane's end loaded, ``ctl_valid`` high
T+4      lane samples ``ctl_valid``
T+9      lane's ``out_valid`` sampled high, record taken into the
         ``out_`` skid buffer at the lane's end (5 edges in the lane)
T+10     merge unit moves the record into the lane's completion queue
T+11     completion register loaded, ``cpl_valid`` high
=======  ==============================================================

The k-th set bit of a row leaves the walker k-1 cycles after the first,
as long as the lane's control credits last.

Revolutions
-----------

A scanner that owes ticks reads rows that the tick count passed long ago,
so a message armed meanwhile can have its row read before its deadline.
With the walk held on row 10 until the tick count reaches 30, an arm 250
ticks ahead is set in row 24, and the scanner reads row 24 a few dozen
cycles after the walk resumes, about 250 ticks before the deadline. Each
scan therefore carries its revolution, and each arm the revolution of its
deadline.

* Each sequencer counts its scans like the tick timer, in 17 bits, and
  adds 256 for each revolution that it drops. A scan
  takes the count's revolution into its data stage and the walk register
  keeps it beside the row.
* When the control mux sends an arm with slot s, the top loads the
  deadline's revolution, which is the tick count's revolution plus one
  when s is below the count's row. When it sends an expire, the top loads
  the walk register's revolution. The revolution joins the operation
  between the control register and the station, in ``ctl_arg`` bits 30:22
  of an arm and bits 16:8 of an expire.
* The lane keeps the revolution in bits 88:80 of its context word. Its
  access stage subtracts the expire's revolution from the armed one,
  modulo 512, and a result of 1 or 2 marks the expire early. The state
  stage then keeps the message ARMED and asks for a set of its bit in the
  row that the scan has just cleared.

The early range follows from the owed-tick bound. The deadline lies at
most 255 ticks after the next tick when the arm is sent, and the scanner is
at most 257 ticks behind, so the deadline's row is read at most two
revolutions early. A late expire comes from a set that missed the scan of
its deadline (an arm sent in the cycle of its own row's tick, or a set of
an early expire held in the lane past the deadline), and that expire is
one revolution late. Each revolution that the sequencer drops while a row
waits makes its expires one revolution later, and the difference comes
back into the early range only when 510 or 511 revolutions are dropped,
counted modulo 512.

The check covers the stale expire that the arm hold guards against only
when that expire's scan came at most two revolutions before the new use's
deadline, so the hold stays. Such an expire reaches the lane ahead of the
arm and finds the earlier use closed.
