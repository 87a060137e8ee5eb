Mallorca-RXP design review
==========================

The plan was reviewed against the requirements and the plan alone, before
any design work. The review worked concrete cases through it step by step:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. It
recomputed the budgets and kept only the faults it could show with a
failing case. The plan was then fixed, and this table keeps the result.

The latency sums, the throughput arithmetic, the slot check on stale
expires, credits that do not depend on the staging depth, the macro sizes
and SRAM timing, the lane area at 54%, the port shares, the IR split and
the cell limits were found sound.

Bench runs are named by their ``+test`` plusarg. The status column says
whether the covering test or run exists and has passed. "Passed" means
that every bench run passed in the sign-off command's bench check in CI of
commit 1b494e0, and for R13 and R14 that the first synthesis and the
floorplan check of that CI run were made.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18 6

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1. Arm context not forwarded
     - Message 37 is re-armed with a new base and count at cycle t, and its
       fragment 2 at t + 1 reads the context before the arm's write lands,
       so it is written to the old base.
     - high
     - The arm's context was forwarded to younger operations on the same
       index until its SRAM write had landed. Since arms are decided in the
       control stage (R20 to R23), a fragment of the index waits until the
       write has reached the SRAM instead.
     - races (arm then fragment in every cycle offset), lane_pipeline model
     - passed
   * - R2. Late fragment lands in the next use of its ID
     - A fragment of message 37 delayed past its expiry and re-arm finds the
       new use ARMED with its bit clear and is written to the new base,
       while the real fragment is dropped as a duplicate.
     - high
     - The header and the arm carry a generation that the context keeps,
       and a fragment of another generation is dropped and counted.
     - races (stale fragment after re-arm), messages model
     - passed
   * - R3. Held pipeline loses SRAM read data
     - A fragment that has read bank 0 row 7 is held two cycles by staging,
       a drain of row 12 changes the bank's output, and row 12's bits are
       written into row 7.
     - medium
     - Every SRAM read lands in a register at the next edge, also while the
       pipeline holds.
     - axi (back-pressure during bitmap traffic)
     - passed
   * - R4. APB arm rate caps small messages
     - A descriptor of three APB writes limits 2 KB messages to about
       205 Gb/s of ingress.
     - medium
     - The base is written once per ID, an arm is one write into a queue
       that does not wait for the crossing, and line rate is stated for
       messages of at least 22 fragments.
     - workload (stated message size, ``ingress_gbps``)
     - passed
   * - R5. Bank mapping serializes short messages
     - With 64 consecutive fragments in each bank, four interleaved
       32-fragment messages all use bank 0 and the lane runs at half rate.
     - medium
     - Fragment i goes to bank i[1:0], bit i[7:2], a write buffer hit skips
       the read, and the guaranteed rate is stated.
     - workload (interleaved short messages on one lane)
     - passed
   * - R6. Write fence leaves out the record's own write
     - A one-fragment message makes its record in the operation that stages
       its only write, so the record leaves before that write's B response.
     - high
     - Records travel on ``out_`` behind their writes and are released when
       the B responses of their AWID reach the writes issued before them.
     - axi (one-fragment message with a slow B)
     - passed
   * - R7. Wheel clear after reset erases an early arm
     - An arm issued right after a core reset sets row 200 before the clear
       reaches it, so the message never expires and its ID stays ARMED.
     - high
     - Descriptors wait in the queue until the clear ends, and ticks start
       then.
     - reset_core (arm in the first cycle after the core reset)
     - passed
   * - R8. A reset of one domain replays or invents a crossing command
     - After an arm, a core reset alone makes the held arm run again, and an
       APB reset alone makes the core run zeroed data.
     - high
     - Each reset is brought into the other domain and clears that end of
       every handshake. A command cut by a reset is dropped and its APB
       access ends with PSLVERR. An access that ends without PSLVERR after
       ``core_rst_n`` fell takes effect after the reset: its descriptor
       stays queued and a TICK_INTERVAL write is sent again.
     - reset_crossing (each reset alone in every cycle of a crossing, and
       ``core_rst_n`` falling across an arm's setup and access phases)
     - passed
   * - R9. AXI and fence out of step after a core reset, and write errors
       lost
     - B responses of writes outstanding at a core reset arrive after
       release and free a new record early, and a DECERR write still gives
       an empty hole mask.
     - high
     - ``core_rst_n`` also resets the host's AXI and completion interfaces.
       At most 32 writes per AWID are outstanding, each keeps its message
       index, and an error sets the record's error flag and WRITE_ERRORS.
     - reset_core (reset with writes outstanding), axi (error responses)
     - passed
   * - R10. Synchronous reset misses gated flops, and a port accepts in
       reset
     - Message state behind a clock gate enabled only by its write strobe
       keeps its power-up value through reset, and ``ing_ready`` is still
       high at the first edge after reset asserts.
     - high
     - Clock gates are forced open during reset, and every valid and ready
       at a port is forced low as soon as its reset asserts.
     - gate-level runs from random starts (sign-off gatesim), reset_core
       and reset_apb port checks in the first cycle of each reset
     - open: bench port checks pass; the latency run and a scan flush pass
       on the placed netlists, sign-off gate-level runs not yet run
   * - R11. Tick interval does not bound the walk
     - With ``axi_wready`` low for 10 us the walk of one row stops for about
       10,600 cycles, and the ticks in that time are lost.
     - medium
     - Each sequencer counts the ticks it owes and walks rows in order until
       none are owed, so an expiry can be late but is never skipped.
     - axi (long back-pressure across several ticks)
     - passed
   * - R12. The spine could not carry the top buses
     - A horizontal spine 28 um tall had to carry about 2,550 signals
       against about 1,020 tracks on M4 and M6.
     - high
     - The floorplan was turned so that the buses run north to south in a
       vertical spine, records share ``out_``, and half of L2's ``out_``
       crosses L3 on M7.
     - bus plan cut table, top global-route overflow
     - open: cut table written; the top was placed with no placement
       overflow (run 012) but not yet globally routed
   * - R13. ``STAGING_ENTRIES`` as a size knob
     - Choosing the depth to approach 21,000 cells could add 576 flops only
       for size, or cut absorption for area.
     - medium
     - None. The requirements accept 2 to 4 entries and ask for the depth
       nearest the planned size, every entry serves back-pressure, and the
       plan states what the chosen depth absorbs.
     - axi (staging filled at its limit), cell counts at first synthesis
     - passed
   * - R14. Lane pin edge too short
     - About 1,580 ports on one 130-um edge on M5 need 152 um at every
       second track.
     - medium
     - Records share ``out_``, so a lane has 1,236 ports (1,221 before a
       closing write carried its record on ``out_closing`` and
       ``out_result``), on a vertical edge on M4 and M6 with 2,278 places
       at every second track on 125 um.
     - pin placement script, CI floorplan check of pin sides
     - passed
   * - R15. IR budget and supply voltage
     - The shares of 0.7 V (7.0 and 14.0 mV) are not those of 0.63 V (6.3
       and 12.6 mV), where the macros also draw 11% more current.
     - medium
     - The limit is a share of 0.7 V at the typical corner, where sign-off
       analyses IR. The drop is also reported at 0.63 V with scaled macro
       currents, and the grids are sized for 0.8% and 1.6%.
     - IR figures of the first full pass
     - open: lane after its tree 0.73% VDD and 0.87% VSS of 0.7 V, and
       1.07% of VSS at 0.63 V, over its 1% share (estimate, run 011); the
       top not yet judged
   * - R16. Arm crossing rate
     - With one descriptor per toggle handshake the acknowledge passes the
       APB synchronizer at 10 and 20 ns, the next request leaves at 30 ns,
       the queue fills, and messages of 22 fragments (one arm per 20.7 ns)
       get about 69% of line rate once the arms made ahead run out.
     - medium
     - None in the RTL. The pair buffer already takes two descriptors per
       handshake, 15 ns a descriptor, so the APB write (20 ns) sets the
       arm rate. The plan stated the rate without this derivation and now
       gives it.
     - registers (128 arms back to back: none refused, one per 20.0 ns;
       a full queue decided at 12.6 ns a descriptor)
     - passed in a sign-off bench run of this change, not yet in CI
   * - R17. Arm outcome not visible to software
     - Lane 0 is held by AXI back-pressure with its control buffer full,
       and an arm for lane 1 waits behind lane 0's base writes after its
       APB write has completed. Fragments sent 256 cycles later reach lane
       1 on their own credits, are dropped as unarmed, and the message
       expires with holes. A rejected arm looks the same to software.
     - high
     - Each lane pulses ``ctl_accept`` or ``ctl_reject`` for every arm and
       base write. DESC_RESULT counts the outcomes in queue order and keeps
       the latest 16, so one read confirms a batch, and a sender may start
       only after its arm is shown accepted. At most eight descriptors are
       undecided at a time.
     - registers (arm and sender with lane 0 held, release limit, outcomes
       across a core reset), DESC_RESULT in every counter check of the
       bench, lane bench outcome pulses, reference model tests
     - passed in a sign-off bench run of this change, not yet in CI
   * - R18. Arm behind a held walk expires a revolution early
     - The walk of lane 0 is held on row 10 by completion back-pressure
       until the tick count reaches 30. Message 7 is armed 250 ticks ahead,
       in slot 24, and the scanner reads row 24 a few dozen cycles after
       the release, so the message closes with every fragment missing and
       its fragments are dropped.
     - high
     - Each arm carries the revolution of its deadline, taken from the
       tick count, and the lane keeps it in the context. Each expire
       carries the revolution of its scan. An expire one or two
       revolutions early, the most that the owed-tick bound allows, leaves
       the message ARMED and sets its wheel bit again. A lane spaces its
       set requests two cycles apart so that the set queue keeps up.
     - axi, step "axi scanner behind" (lane 0's walk held about 200 ticks
       behind by completion back-pressure, 26 arms for one slot 246 ticks
       ahead, one completes and the rest expire at their tick), races,
       step "race arm and early expires" (an arm's set beside two early
       expires' sets on lane 2, swept over five rounds), messages model,
       reference model tests
     - failed before the fix (an expire about 197 ticks early); passed
       after it in a sign-off bench run of this change, not yet in CI
   * - R19. L2 feedthrough has no route over L3
     - All 578 ``out_`` wires of L2 would have to fan out over 37 um of M7
       before crossing L3, while a 12-um channel between lanes holds 438
       M4 and M6 tracks.
     - medium
     - The plan sends only ``out_data[511:256]`` over L3. The channels are
       10.17 um as built, with 359 free M4 and M6 tracks and 233 on M2,
       enough for 256 wires and not for 581. The flow's global router
       closes M7 over every lane while M7 is its top layer, so no wire can
       cross L3 at all. Without repeater rows it keeps the whole bus in the
       spine with no overflow and cut A at 70% of its derated tracks. The
       rows (place stage, ``L2_FEEDTHROUGH`` at 1) are off by default,
       because with them global route overflowed (3,541 edges), and with
       M7 opened by a zero-capacity M8 still 284 edges, with only 65
       wires over L3.
     - global route check in the bus plan (runs with and without the
       rows), floorplan check of the feedthrough rows
     - open: the whole bus stays in the spine for now. Detailed routing
       of the top, which would show the margin left at cut A, was not run.

Control stage beside the lane pipeline
--------------------------------------

The change that decides arms, base writes and reserved operations at the
head of the lane's control buffer, beside a pipeline that carries only
fragments and expires, was reviewed against the requirements, the lane
note and the interface, and against its RTL. Each failing case was run as a
directed test in the lane unit bench, on that RTL and on the RTL before it.
The rows give the fix as built and the status after it.

Set spacing on ``whl_``, the settled rule, the arm's base read, context
skips and landing registers against control reads, the zero word's claim
and the drain rule, the reset of the new flags, the pulse order that the
outcome queue relies on, and the latency figures were found sound. The
registered state that the control stage decides from and the path of an
arm's state write were not (R24 and R25), and were fixed in a second pass
with tests in both testbenches.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18 6

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R20. Control stage starved by context reads
     - Messages 110 and 111 are ARMED, and their fragments arrive in turn,
       one per cycle, so every fragment reads the context SRAM. The arm of
       message 112 arrives 20 cycles into the stream and an expire of
       message 113 one cycle later. The arm finds no cycle without a
       pipeline read for its base, and the expire waits behind it, so
       ``ctl_accept`` comes 185 edges after the arm arrived and the
       expire's record 189 edges after it, when the stream ends. On the
       RTL before the change they came after 5 and 7 edges. Any two
       indices in turn do the same,
       dropped fragments included, and a context write waits the same way.
       While it lasts the lane's walk is held, and once its four control
       credits are spent the descriptor release holds the arms of every
       lane.
     - high
     - When any step of the control stage (the base read, the context
       write, the arm's state write and set, a zero word) has waited four
       cycles in a row, IS does not fire in the next cycle. That frees the
       context SRAM in that cycle and ST's ports two cycles later, at the
       cost of at most one fragment cycle in five while it lasts. The
       interface states the bound.
     - lane unit bench, ``test_control_under_stream``
     - passed after the fix at staging depths 2, 3 and 4: accepted after
       7 edges, record after 11
   * - R21. Zero words starved by bank writes
     - Message 116 is ARMED, and its fragments 4, 8, ..., 252 arrive one per
       cycle. They skip the context read but hit row 116 of bank 0, so ST
       writes bank 0 in every cycle. Arms of messages 118 and 119 arrive 8
       cycles into the stream. 118 is accepted at once, but its zero word
       for bank 0 waits for a cycle without an ST write to bank 0, and 119
       waits for the zero-word register, so it is accepted 62 edges after
       the first arm arrived (8 on the RTL before the change), when the
       stream ends. Everything behind 119 in the control buffer waits too.
     - medium
     - The fix of R20 covers it: a zero word that has waited four cycles
       makes IS skip a cycle, so ST leaves its bank free two cycles later.
     - lane unit bench, ``test_zero_word_under_stream``
     - passed after the fix at staging depths 2, 3 and 4: the second arm
       accepted after 13 edges
   * - R22. Accepted base write lost in a core reset
     - Message 115 has base 0x65_0000. While fragments of messages 110 and
       111 arrive in turn, a base write of 0x66_0000 for 115 is accepted
       (``ctl_accept``, counted in DESC_RESULT), and its word waits in the
       context write register. ``core_rst_n`` is sampled low while the
       stream still runs and clears the register, and after the reset an
       arm of 115 and its fragment 0 write to 0x65_0000. The RTL before the
       change wrote the context in the cycle after the decision.
     - low
     - The write register still drains after the first edge of the reset,
       when neither the pipeline nor the control stage reads, and its flag
       is cleared at the next edge.
     - lane unit bench, ``test_base_write_across_reset``
     - passed after the fix at staging depths 2, 3 and 4
   * - R23. Fragment and arm not decided in the order they reach the lane
     - Message 122 is FREE. With ``out_ready`` low, six fragments of
       message 120 fill staging (two entries), the three stages and one
       fragment buffer entry. Fragment 0 of 122 is taken at edge t and the arm of 122, with
       the same generation, at t+1. The arm is decided at t+4 during the
       hold, and the fragment, still in its buffer, is accepted and written
       once ``out_ready`` rises. The interface says that operations on one
       message are decided in the order they reach the lane, and that
       fragments that reach it before the arm are dropped as unarmed. A
       stale fragment of the earlier use is counted in DROP_STALE instead
       of DROP_UNARMED in the same way. The RTL before the change ordered
       them the same way, but its text did not claim arrival order.
     - low
     - The interface states the order as built: an arm or base write at the
       head of the control buffer is decided ahead of every fragment of its
       message that has not yet left the fragment buffer. The bench case
       now checks that the waiting fragment is taken under the arm.
     - lane unit bench, ``test_fragment_before_arm``
     - passed at staging depths 2, 3 and 4 with the order as stated
   * - R24. Base write accepted right behind an arm of its message
     - Message m is FREE with a base. Its arm reaches the lane at edge k
       and a base write of m at k+1. The arm is accepted at k+3 and its
       set leaves at k+4, and the base write is accepted at k+5, because
       the head's registered state was loaded from the table at the edge
       where the arm's state write landed. Under another message's
       stream this happens at every spacing, and the base write replaces
       the armed use's context, so m is never reported.
     - high
     - The registered state takes the same cycle's writes of the head's
       row from both state table ports.
     - lane unit bench, ``test_base_behind_arm``; testbench step
       "base write behind an arm" (``registers`` run)
     - passed after the fix at staging depths 2, 3 and 4
   * - R25. Arm's wheel set held by a fragment stream
     - An arm decided while its lane accepts a fragment in every cycle
       waited for a cycle in which ST wrote no state, so its set left only
       when the stream paused (182 edges after ``ctl_accept`` in a stream
       of 200). A message due within the stream expired one revolution
       late, and the control operations and expires behind the arm waited
       with it.
     - high
     - The arm's flag has a state table port of its own, and a FREE row
       holds arrived 0 (a close, an acting expire and the clear after a
       reset write it). The set leaves in the first cycle that keeps sets
       two cycles apart, expires wait at issue meanwhile, and a closing
       fragment's clear in that cycle is dropped.
     - lane unit bench, ``test_set_under_stream`` and
       ``test_set_meets_clear``; testbench step "arm sets under a stream"
       (``registers`` run)
     - passed after the fix: every set one edge after its ``ctl_accept``
   * - R26. Expire behind an arm holds the lane for a cycle
     - An expire that reached the control buffer head one or two edges
       behind an arm could not issue in the cycle of the arm's state write
       and set, because its wait ended only at that cycle's edge, and the
       fragments behind it waited too: under a stream of 50 fragments an
       ignored expire cost a 52nd cycle.
     - low
     - The expire issues in the cycle of the arm's state write; its state
       read in AC finds the arm's flag, and the hold still keeps it from
       deciding right after the set.
     - lane unit bench, ``test_expire_behind_arm``
     - failed before the fix at spacings 1 and 2 (51 issues over 52
       cycles); passed after it at staging depths 2, 3 and 4, every set
       one edge after its ``ctl_accept``
