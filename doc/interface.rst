Mallorca-RXP interface
======================

Mallorca-RXP takes fragments of tensor messages from the packet pipeline,
writes each one to its place in host memory over AXI4, and reports every
armed message exactly once on the completion port. This note gives what is
seen at the ports and registers of ``rxp_top`` and of the lane partition
``rxp_lane``, with the outcome wherever two requests can meet. Every number
that verification needs is stated here once.

Conventions
-----------

* ``core_clk`` runs at 1.06 GHz (period 0.943 ns). ``apb_clk`` runs at
  100 MHz and is asynchronous to it.
* A transfer on a valid/ready port takes place at a rising edge where both
  are high. A cycle is named by the rising edge that ends it.
* Edge 0 of the core domain is the first rising edge of ``core_clk`` at
  which ``core_rst_n`` is sampled high after a core reset. The bench drives
  reset edges away from the clock edge.
* Message ID ``msg_id[9:0]`` picks the lane ``msg_id[1:0]`` and the message
  index ``msg_id[9:2]`` within the lane. A message holds 1 to 256 fragments
  of 64 bytes.

Top ports
---------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ======  ====================================================
Port              Dir    Width   Description
================  =====  ======  ====================================================
core_clk          in     1       core clock, 1.06 GHz
core_rst_n        in     1       core reset, active low, asserted asynchronously
apb_clk           in     1       APB clock, 100 MHz, asynchronous to ``core_clk``
apb_rst_n         in     1       APB reset, active low, asserted asynchronously
scan_en           in     1       scan shift enable, also opens every clock gate
test_mode         in     1       bypasses the reset synchronizers for scan
scan_in           in     20      chain inputs; bits 15:0 reach the lanes (4 each)
scan_out          out    20      chain outputs; bits 18:16 ``core_clk``, bit 19 ``apb_clk``
================  =====  ======  ====================================================

In functional mode ``scan_en`` and ``test_mode`` are held low, and
``scan_out`` carries no defined value; it is sampled only while ``scan_en``
is high. The RTL ties ``scan_out`` low; the chains are stitched after
synthesis.

Ingress (``ing_``)
~~~~~~~~~~~~~~~~~~

================  =====  ======  ====================================================
Port              Dir    Width   Description
================  =====  ======  ====================================================
ing_valid         in     1       a fragment beat is offered
ing_ready         out    1       the parser takes the beat at this edge
ing_header        in     64      fragment header, fields below
ing_data          in     512     payload, 64 bytes, byte 0 in bits 7:0
================  =====  ======  ====================================================

=============  ======  ==================================================
Header bits    Name    Meaning
=============  ======  ==================================================
9:0            msg_id  message ID
17:10          frag    fragment index, 0 to 255
23:18          gen     message generation
63:24          --      ignored
=============  ======  ==================================================

The parser sustains one beat per cycle. ``ing_ready`` is low only while
the parser has no credit for the lane of a beat it already holds, and while
the core domain is in reset.

AXI4 write (``axi_``)
~~~~~~~~~~~~~~~~~~~~~

================  =====  ======  ====================================================
Port              Dir    Width   Description
================  =====  ======  ====================================================
axi_awvalid       out    1       write address valid
axi_awready       in     1
axi_awaddr        out    64      ``base + 64 * frag``, 64-byte aligned
axi_awid          out    2       lane number, ``msg_id[1:0]``
axi_awlen         out    8       constant 0, one beat
axi_awsize        out    3       constant 6, 64 bytes
axi_awburst       out    2       constant 1, INCR
axi_wvalid        out    1
axi_wready        in     1
axi_wdata         out    512     the fragment's payload as received
axi_wstrb         out    64      constant all ones
axi_wlast         out    1       constant 1
axi_bvalid        in     1
axi_bready        out    1       high except while the core domain is in reset
axi_bid           in     2
axi_bresp         in     2       OKAY (0) or EXOKAY (1) is a success, SLVERR (2) and DECERR (3) are errors
================  =====  ======  ====================================================

Every accepted fragment gives exactly one write of one beat. The write
address and its data are loaded into the AW and W registers together and
``axi_awvalid`` and ``axi_wvalid`` rise in the same cycle. Each channel
then completes on its own, and the next write is loaded in the cycle after
both have completed, so with ``axi_awready`` and ``axi_wready`` held high
one write leaves per cycle. Writes of one lane leave in the order the lane
accepted the fragments. Writes of different lanes are interleaved round
robin, except that lanes whose two-entry ``out_`` station at the merge is
full go first, round robin among them. At most 32 writes per AWID are outstanding (AW taken, B not yet
received). A lane at that limit holds only its own writes. B responses of one AWID return in order, as AXI4 requires.

Completion (``cpl_``)
~~~~~~~~~~~~~~~~~~~~~

================  =====  ======  ====================================================
Port              Dir    Width   Description
================  =====  ======  ====================================================
cpl_valid         out    1       a record is offered, held until taken
cpl_ready         in     1
cpl_record        out    288     record, fields below
================  =====  ======  ====================================================

=============  ==========  ===========================================================
Record bits    Name        Meaning
=============  ==========  ===========================================================
255:0          holes       bit i set when fragment i is below the count and was not accepted
265:256        msg_id      message ID
271:266        gen         generation of the use that closed
279:272        count_m1    fragment count minus one, as armed
280            expired     1 when the deadline closed the message, 0 when it completed
281            error       1 when a write of this use had an SLVERR or DECERR response
287:282        --          zero
=============  ==========  ===========================================================

A record of a completed message has ``holes`` all zero. A record leaves
``cpl_`` only after the B responses of every write of its lane that the
merge unit issued before it have arrived (the write fence). The write of a
message's closing fragment counts as issued before the message's record.
Records of one lane leave in the order their lane closed the messages.
Records of different lanes are taken round robin among the lanes whose
oldest record has its fence met, starting after the lane taken last.

APB (``apb_``)
~~~~~~~~~~~~~~

APB3 slave on ``apb_clk``.

================  =====  ======  ====================================================
Port              Dir    Width   Description
================  =====  ======  ====================================================
apb_psel          in     1
apb_penable       in     1
apb_pwrite        in     1
apb_paddr         in     12      byte address, bits 1:0 ignored
apb_pwdata        in     32
apb_prdata        out    32      zero outside a read's access phase
apb_pready        out    1
apb_pslverr       out    1
================  =====  ======  ====================================================

Registers
---------

======  ===============  ======  ===========  =====================================================================================
Offset  Name             Access  Reset        Description
======  ===============  ======  ===========  =====================================================================================
0x000   ID               RO      0x5258_5001  constant
0x004   TICK_INTERVAL    RW      0x0000_0400  bits 15:0, core cycles per wheel tick, 16 to 65535
0x008   STATUS           RO      --           bit 0 wheel ready, bits 7:4 free descriptor entries, bits 15:8 row of the latest tick
0x00C   DESC_RESULT      RO      0            bits 15:0 descriptors decided, bits 31:16 outcomes of the latest 16 (1 rejected)
0x010   BASE_LO          RW      0            base address bits 31:6 (bits 5:0 read zero)
0x014   BASE_HI          RW      0            base address bits 63:32
0x018   BASE_SET         WO      --           bits 9:0 msg_id; queues a base descriptor
0x01C   ARM              WO      --           bits 9:0 msg_id, 17:10 count_m1, 25:18 slot, 31:26 gen
0x020   DROP_UNARMED     RO      0            fragments for a FREE message
0x024   DROP_STALE       RO      0            fragments whose generation differs from the armed one
0x028   DROP_RANGE       RO      0            fragments at or above the count
0x02C   DROP_DUPLICATE   RO      0            fragments already accepted in this use
0x030   CTL_REJECTED     RO      0            arms and base writes for an ARMED message
0x034   WRITE_ERRORS     RO      0            B responses with SLVERR or DECERR
0x038   RECORDS_DONE     RO      0            records of completed messages
0x03C   RECORDS_EXPIRED  RO      0            records of expired messages
======  ===============  ======  ===========  =====================================================================================

* Counters are 32 bits, summed over the four lanes, wrap, and clear only on
  a core reset. Writes to read-only registers end with PSLVERR and change
  nothing. A read of BASE_SET or ARM returns zero without an error. Any
  other offset ends with PSLVERR and reads zero.
* ID, BASE_LO, BASE_HI and the descriptor queue live in the APB domain and
  complete with no wait state. TICK_INTERVAL, STATUS bit 0, DESC_RESULT and
  the counters live in the core domain. An access to them crosses by
  handshake and takes wait states (at most 8 ``apb_clk`` cycles with both
  clocks running). While the core domain is in reset, an access to
  TICK_INTERVAL, DESC_RESULT or a counter ends with PSLVERR and reads zero.
* Bits 31:16 of TICK_INTERVAL are ignored on write and read zero, and a
  write whose bits 15:0 are below 16 stores 16. The new interval takes
  effect from the tick after the next one.
* STATUS bit 0 (wheel ready) is set when the wheel clear after a core reset
  has ended. While the core domain is in reset, a STATUS read ends with
  PSLVERR and returns the free entries in bits 7:4, with bit 0 and bits
  15:8 zero. STATUS bits 15:8 give the row of the latest tick taken (zero before the
  first tick), so software can choose a slot at least two ticks ahead.

Descriptors
~~~~~~~~~~~

A write to BASE_SET or ARM pushes one descriptor into an eight-entry queue
in the APB domain and completes at once. A base descriptor takes the current
BASE_HI and BASE_LO. The queue drains to the core domain in order. A
handshake carries up to two descriptors and the next one starts three
``apb_clk`` edges after it (30 ns), so the crossing moves a descriptor per
15 ns, faster than software can write them (one APB write of 20 ns).
Software writes a message's base once, before its first arm, and may arm it
again with one write for every later use. It must re-arm a message only
after the message's record has left ``cpl_``.

A completed write to BASE_SET or ARM means only that the descriptor is
queued. Its lane decides it later, and the delay has no bound: a lane whose
pipeline is held by back-pressure on ``axi_`` or ``cpl_`` holds a control
operation on a message whose fragments the pipeline holds, and the
descriptors behind it wait too. Each descriptor is decided exactly once,
accepted when its message is FREE and rejected (and counted in
CTL_REJECTED) when it is ARMED. DESC_RESULT shows the outcomes in queue
order:

* DONE (bits 15:0) counts the descriptors decided since the core reset,
  modulo 65536.
* REJECTED (bits 31:16) holds the outcomes of the latest 16 decided
  descriptors, bit 16 the latest, set when it was rejected. Bits of
  outcomes not decided since the core reset read zero.

Software numbers the descriptors it queues (writes that end without
PSLVERR) from 1 after the core reset. Descriptor ``n`` is decided once DONE
has reached ``n``, and its outcome is then in bit ``16 + DONE - n`` while
``DONE - n`` is below 16. One read therefore confirms a batch of up to 16
descriptors when no more are queued before the read. A sender may start a
message's fragments only after its arm is shown accepted. Fragments that
the lane decides before the arm are dropped and counted in DROP_UNARMED,
and the message then expires with holes. An arm shown rejected found the message
still ARMED, and software must not start a sender for it.

At most eight descriptors are released to the lanes and not yet decided.
The core end of the crossing waits while eight are, which happens only
while back-pressure holds lanes.

A write to BASE_SET or ARM ends with PSLVERR and queues nothing when the
queue is full or when the core domain is in reset. Arms and base writes
queued after a core reset wait until the wheel clear has ended.

A core reset zeroes DESC_RESULT and drops every descriptor not yet decided
whose write ended before ``core_rst_n`` fell. Software numbers from 1 again,
starting with the writes that end without PSLVERR after the fall. An APB reset alone drops every
descriptor that the core domain has not yet taken, up to two held in the
crossing included, and they are never counted. Those that had crossed are
decided and counted as usual, so software reads DONE again after an APB
reset before it numbers new descriptors.

Message protocol
----------------

Each lane keeps, for each of its 256 message indices, a state (FREE or
ARMED), an arrived count, and a context (base, count, slot, revolution,
generation).
Fragments and expires are decided in the state stage of the lane pipeline,
one per cycle. Arms and base writes are decided beside them, at the head of
the lane's control buffer. Operations on one message are decided one at a
time. Operations of one buffer are decided in the order they reach the
lane, and an arm or base write at the head of the control buffer is
decided ahead of every fragment of its message that is still in the
fragment buffer.

Base write
  Stores the base of a FREE message. Dropped and counted in CTL_REJECTED
  when the message is ARMED.

Arm (index, count, slot, generation, revolution)
  Dropped and counted in CTL_REJECTED when the message is ARMED. Otherwise
  the context takes the count, slot, generation and the revolution of the
  deadline (see Wheel), the arrival bitmap is cleared, the arrived count is
  zero, the message becomes ARMED and the lane asks the wheel to set bit
  ``index`` in row ``slot``.

Fragment (index, frag, generation)
  Checked in this order, and dropped and counted at the first failure:
  the message is ARMED (DROP_UNARMED), the generation equals the armed one
  (DROP_STALE), ``frag`` is below the count (DROP_RANGE), and the fragment
  has not been accepted in this use (DROP_DUPLICATE). An accepted fragment
  sets its bitmap bit, raises the arrived count and gives one write of its
  payload to ``base + 64 * frag``. The fragment that brings the arrived
  count to the count closes the message: it becomes FREE, a record with
  ``expired`` 0 and empty ``holes`` goes with that write, and the lane asks
  the wheel to clear its bit.

Expire (index, slot, revolution)
  Sent by the wheel scanner. Acts only when the message is ARMED and its
  armed slot equals ``slot``, and is otherwise ignored without a count.
  When the armed revolution is 1 or 2 ahead of ``revolution``, modulo
  512, the expire is early: the message stays ARMED and the lane asks the
  wheel to set bit ``index`` in row ``slot`` again. Otherwise the expire
  closes the message (FREE) and gives a record with ``expired`` 1 whose
  ``holes`` are the fragments below the count that were not accepted.

One record follows from each accepted arm, because only an operation that
finds the message ARMED can close it. When the last fragment and the expire
of a message meet, the one that reaches the state stage first closes the
message and the other finds it FREE. The bench accepts either order, and
checks that the record agrees with the writes that were issued.

A fragment waits in the lane while an arm or base write of its message is
at the head of the control buffer, and an arm waits there while the
pipeline holds a fragment of its message. So a fragment that follows an
arm, however closely, sees the new context. A stale fragment of an earlier use is dropped by its generation. The
generation has six bits, so a fragment delayed across 64 uses of its
message ID is taken as current. The network's lifetime for a fragment must
stay below 64 uses of an ID.

Wheel
-----

The wheel has 256 slots (rows). A message armed with slot ``s`` is set in
row ``s`` of its lane's wheel memory. Tick ``n`` scans row ``n mod 256`` in
revolution ``(n div 256) mod 512``: the row is read and cleared in one
step, and an expire with the row and the revolution is sent for each set
bit, lowest index first, to the lane that owns the row's memory.

The deadline of an arm is the first tick whose row is its slot, starting
from the tick that is next when the control mux sends the arm to the lane.
The top adds the deadline's revolution to the arm, and the lane keeps
it in the context. A message expires at the scan of its deadline or later,
never earlier.

* After every core reset the wheel memories are cleared. Row ``r`` is
  written at edge ``r + 3``, so the clear ends at edge 258 and STATUS bit 0
  is set from then.
* Tick ``n`` (n = 0, 1, 2, ...) is taken at edge ``258 + (n + 1) * I``,
  where ``I`` is TICK_INTERVAL (1024 after reset).
* Each lane's scanner counts the ticks it owes. It reads the next row when
  its previous row's expires have all been sent and a tick is owed, so an
  expire can be late by the time back-pressure held the walk, and no row
  is ever skipped. A scanner that owes more than 256 ticks drops 256 of
  them and reads its next row one revolution later, so it never owes more
  than 257, and an expire can be late by one revolution more.
* A set or clear request is a read-modify-write of one row. Each lane's
  wheel memory has its own sequencer that orders requests and scans, and
  forwards the row between back-to-back requests on it. A set is never
  dropped. A clear only saves a needless expire. It is dropped when the
  sequencer's queue is full, and by the lane when an arm's set leaves in
  the same cycle.
* A set and the scan of its own row: a set that the sequencer applies
  before the scan's read expires at this tick; one applied after it expires
  one revolution (256 ticks) later. Software arms with a slot at least two
  ticks ahead of the current one to avoid the second case.
* An arm while its lane's scanner is behind: the scanner can read the
  slot's row in an earlier revolution than the deadline's, at most two
  revolutions earlier, because it owes at most 257 ticks and the
  deadline is at most 255 ticks after the arm. The expire of that scan is
  early, and the lane sets the bit again in the same row. That set is
  applied before the scan of the deadline, unless back-pressure holds the
  expire in the lane until after the deadline's tick, and then the message
  expires one revolution late. An expire 1 to 509 revolutions past the
  deadline's closes the message. A message whose row stays unread while
  its scanner drops revolutions therefore closes at the first scan of
  that row after the walk resumes. When 510 or 511 revolutions were
  dropped, counted modulo 512, that scan is taken as early and the
  message closes one or two revolutions later, never before its deadline.
* An arm that waits at the top, behind back-pressure on the control bus of
  its own or another lane, takes its deadline from the tick when the
  control mux sends it. If the tick count reached its slot's row in the
  meantime, the message is due one revolution after software intended.
* An arm and an in-flight expire of the same index: expires and arms reach
  the lane on one ordered control bus, so an expire sent before a re-arm
  finds the earlier use and is dropped when that use has closed. The bit
  of a completed message stays in its row when its clear was dropped, and
  the scan of that row can read it just before software re-arms the
  message in the same slot. To keep that stale expire ahead of the re-arm,
  the control mux holds an arm of index ``m`` while the lane's walker
  holds bit ``m`` of its row or a row read is in flight. An expire that
  finds the new use ARMED with the same slot was read after the re-arm was
  sent, and closes it at its deadline.

Flow control and rates
----------------------

* The parser holds credits for each lane's input buffers (fragments and
  control operations). A credit returns four cycles after it is spent and
  a lane has six, so a lane takes one fragment per cycle whatever its
  staging depth, with two to spare. The parser stalls ``ing_ready`` only
  for a beat whose lane has no credit.
* Each lane sustains one operation per cycle while every bitmap bank has a
  cycle without a read for each write it must make. Fragment ``i`` goes to
  bank ``i mod 4``, so consecutive fragments of one message use the four
  banks in turn and never stall. The worst case, every fragment of a lane
  on one bank in rows that miss the bank's write buffer, is one fragment
  per two cycles.
* Each lane stages ``STAGING_ENTRIES`` writes. When staging is full the
  pipeline holds and the input buffer fills.
* A lane decides one fragment or expire per cycle, and its arms and base
  writes beside them. While one lane's beats come back to back, ingress
  refuses no beat for a message that the lane completes (its record leaves
  the lane in the same ``out_`` transfer as its closing write) or for an
  arm or base write, as long as the lane's fragments leave its context
  store a free cycle within every four while a control operation waits for
  it. Fragments that follow one another on one message do, and fragments
  of different messages in turn do not. Each such wait of four cycles
  costs one beat, so an arm costs at most three and a base write one. An
  arm's state write and wheel set cost no beat and leave within a few
  cycles of its decision. An expire costs one beat, and one more when it
  decides right after a wheel set. The lane absorbs two such beats after
  it was idle.
* When lanes share the traffic, a lane also loses a cycle when the merge
  writes for another lane while its staging is full. A lane whose
  ``out_`` station at the merge is full is served first, so this happens
  only while the stations of several lanes are full at once.
* The completion unit holds up to four records of each lane while they wait
  for their write fence. When all four are waiting, the lane's next record
  and every later write of the lane wait at the merge unit until one of
  them is released to ``cpl_``. A closing write leaves even then, and only
  its record waits.
* The block runs at one beat per cycle (543 Gb/s of payload) only while
  each lane's beats leave it a free cycle for each of these, the AXI host
  takes one write per cycle, B responses keep fewer than 32 writes per
  AWID outstanding, and each lane's records find room in its queue.
  Messages of at least 22 fragments on average keep up with the arm rate
  but are not enough on their own.

Latency
-------

======================================  ========  ========================================
Path                                    Limit     Measured from, to
======================================  ========  ========================================
fragment header to write request        18        ``ing_`` transfer edge to the first edge
                                                  with ``axi_awvalid`` high for its write
wheel tick to completion record         14        tick edge to the first edge with
                                                  ``cpl_valid`` high for its record
======================================  ========  ========================================

Both are counted in ``core_clk`` cycles without contention: empty
pipelines, the AXI host ready, B responses that keep pace, and
``cpl_ready`` high.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. It is also brought into the other domain,
whose logic takes it only at its own clock edges, and there it clears that
domain's end of every handshake. The APB block sees a core reset from the
first ``apb_clk`` edge after ``core_rst_n`` falls.

================  =============================  ===============================================
Reset             Minimum length                 Alone, it
================  =============================  ===============================================
core_rst_n        4 ``core_clk`` cycles, with    returns every message to FREE, empties every
                  ``core_clk`` running           buffer, queue and staging entry, zeroes the
                                                 counters and DESC_RESULT, sets TICK_INTERVAL
                                                 to 1024, clears the wheel after release, and
                                                 empties the descriptor queue except for a
                                                 descriptor whose write ended after the fall.
                                                 BASE_LO and BASE_HI keep their values.
apb_rst_n         2 ``apb_clk`` cycles, with     resets the APB registers and empties the
                  ``apb_clk`` running            descriptor queue. Armed messages, counters
                                                 and TICK_INTERVAL keep their values.
================  =============================  ===============================================

* No port takes or offers a transfer while the logic behind it is in
  reset. From the moment ``core_rst_n`` falls, ``ing_ready``,
  ``axi_awvalid``, ``axi_wvalid``, ``axi_bready`` and ``cpl_valid`` are
  low, without waiting for a clock edge, and they stay low until edge 2.
  From the moment ``apb_rst_n`` falls ``apb_pready`` is low, until the
  second ``apb_clk`` edge after it rises.
* The first cycle after a reset ends: ``ing_ready`` may rise at edge 2,
  and a beat offered then is taken as normal. An APB access whose setup
  phase is sampled at the first ``apb_clk`` edge after ``apb_rst_n`` rises
  completes normally with two wait states more than usual, and one sampled
  at the second edge with one more. Arms queued right after a core reset
  wait for the wheel clear.
* An access to a core-domain register, to STATUS or to the descriptor
  queue whose setup phase is sampled at the first or second ``apb_clk``
  edge after ``core_rst_n`` rises still ends as in reset, with PSLVERR.
* A descriptor or register access cut by a reset of either domain is
  dropped, never replayed, and its APB access ends with PSLVERR. A
  register write cut by an APB reset takes effect once if its request had
  reached the core domain, and never later.
* An access that ends less than two ``apb_clk`` cycles (20 ns) after
  ``core_rst_n`` falls can still end without PSLVERR, and it then takes
  effect. Its descriptor stays queued and is decided once after the wheel
  clear, a TICK_INTERVAL write is made again before any later register
  access crosses, and a register read returns its value from before the
  reset. A descriptor or core-domain register access that ends later ends
  with PSLVERR.
* ``core_rst_n`` is also the reset of the AXI and completion interfaces at
  the host: writes and records outstanding at a core reset are lost, and
  the host must drop its B responses for them.

Lane partition ports
--------------------

``rxp_lane`` has all its ports on the edge that faces the top's spine.
Its reset is synchronous, driven by the top's core reset synchronizer.

================  =====  ======  ====================================================
Port              Dir    Width   Description
================  =====  ======  ====================================================
core_clk          in     1
core_rst_n        in     1       synchronous, active low, from the top
scan_en           in     1
scan_in           in     4
scan_out          out    4
frag_valid        in     1       a fragment for this lane
frag_msg          in     8       message index ``msg_id[9:2]``
frag_num          in     8       fragment index
frag_gen          in     6       generation
frag_data         in     512     payload
frag_credit       out    1       one pulse per freed fragment buffer entry
frag_drop         out    1       pulse: a fragment was dropped
frag_drop_code    out    2       0 unarmed, 1 stale, 2 range, 3 duplicate
ctl_valid         in     1       a control operation for this lane
ctl_op            in     2       0 base write, 1 arm, 2 expire, 3 reserved (ignored)
ctl_msg           in     8       message index
ctl_arg           in     58      base write: base[63:6]; arm: count_m1 in 7:0, slot in
                                 15:8, gen in 21:16, revolution in 30:22; expire: slot in
                                 7:0, revolution in 16:8
ctl_credit        out    1       one pulse per freed control buffer entry
ctl_accept        out    1       pulse: an arm or base write found the message FREE and took effect
ctl_reject        out    1       pulse: an arm or base write found the message ARMED
out_valid         out    1       a write request or an expire record
out_ready         in     1
out_record        out    1       0 write request, 1 expire record
out_closing       out    1       1 when the write closes its message, whose record
                                 goes with it
out_result        out    14      count_m1 in 13:6 and gen in 5:0 of the message's
                                 context, the fields of a closing write's record
out_msg           out    8       message index
out_addr          out    58      write address bits 63:6 (zero for an expire record)
out_data          out    512     write: payload; expire record: holes in 255:0, gen in
                                 261:256, count_m1 in 269:262, expired (1) in 270, zero
                                 above
whl_valid         out    1       a wheel request
whl_set           out    1       1 set, 0 clear
whl_msg           out    8       message index (the bit in the row)
whl_slot          out    8       row
================  =====  ======  ====================================================

The lane's fragment buffer holds ``FRAG_CREDITS`` (6) entries and its
control buffer ``CTL_CREDITS`` (4). After a reset the top holds the full
credit counts. A lane returns a credit pulse in the cycle after it takes an
entry out of a buffer. ``out_`` is a plain valid/ready port: the lane holds
``out_valid`` and the request until ``out_ready``. The lane takes an
expire at the head of the control buffer ahead of the fragment buffer's
head, and decides arms and base writes beside its fragments. Every arm and
base write gives exactly one pulse, on ``ctl_accept`` or ``ctl_reject``, in
the order the lane received them. Two set requests on ``whl_`` are at least
two cycles apart.
