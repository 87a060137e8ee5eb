Mallorca-RXP plan
=================

Mallorca-RXP is the receive placer of an inference-serving SmartNIC. The
network sprays the fragments of a tensor message over many paths, and the
block writes each fragment straight to its place in host memory over AXI4.
A message is reported once on the completion port, when its last fragment
has landed or when its deadline slot expires. The NIC carries two copies,
one per 400G port.

The block is built on ASAP7 as four hardened lane partitions (``rxp_lane``,
instances ``u_lane0`` to ``u_lane3``, called L0 to L3 below) and a top
(``rxp_top``) that holds the units the lanes share. The core clock runs at
1.06 GHz at SS, 0.63 V, 100 C. What is seen at the ports and registers is
specified in the Mallorca-RXP interface, and this plan does not repeat it.

Units and data flow
-------------------

=================  =====  ==================================================================
Unit               Level  Function
=================  =====  ==================================================================
ingress parser     top    registers ``ing_`` beats at the pins, decodes the header, picks
                          the lane ``msg_id[1:0]``, holds the lanes' credits and broadcasts
                          one bus to the four lanes
lane pipeline      lane   one fragment or expire per cycle, with arms and base writes decided
                          beside it at the control buffer head, owns all state of its 256
                          messages
context store      lane   one 256x128 SRAM with base, count, slot and generation per message
arrival bitmap     lane   four 256x64 banks, fragment ``i`` in bank ``i[1:0]``, bit ``i[7:2]``
staging            lane   FIFO of ``STAGING_ENTRIES`` write requests (address and 512 bits)
control mux        top    one per lane, merges descriptors from APB and expires from the
                          lane's walker onto the lane's ordered ``ctl_`` bus
timing wheel       top    four 256x256 SRAMs, memory k for lane k, with a sequencer, a count
                          of owed ticks and a walker for each
merge unit         top    round robin over the four ``out_`` buses into the AXI write channel,
                          full stations first, records passed to the completion unit
completion unit    top    four records a lane behind the write fence per AWID, error flags,
                          round robin, ``cpl_`` register
APB block          top    registers, descriptor queue, counters and the handshake crossings
=================  =====  ==================================================================

A fragment enters at the ``ing_`` pins on the south edge and is registered
by the parser, which sends it up the spine to the lane that owns its
message. The lane checks it against the message state, sets its bit in the
arrival bitmap and puts the payload into staging with address
``base + 64 * frag``. Staged writes leave on the lane's ``out_`` bus to the
merge unit at the inner corner of the L, which issues one single-beat AXI
write per fragment with AWID equal to the lane number.

Software arms a message with one APB write. The descriptor crosses to the
core clock and reaches the lane on its ``ctl_`` bus, and the lane asks its
wheel memory to set the message's bit in the row of its deadline slot. The
lane reports whether it accepted or rejected each arm, the top shows these
outcomes in queue order in DESC_RESULT, and software starts a message's
sender only once its arm is shown accepted. At each tick the walker reads
and clears one row and sends an expire for each set bit on the same
``ctl_`` bus. A record leaves the lane on ``out_``, a completed message's
record with the write of its last fragment and an expired message's record
behind its writes, and the completion unit holds it until the B responses
of those writes have arrived.

Every decision about a message is taken at the state stage of its lane, so
the races between arms, fragments and expires are settled in one pipeline.
The outcome of each race is stated in the Mallorca-RXP interface, section
"Message protocol". The protocol was model-checked in Murphi before the lane
and wheel RTL was written, with one model of the messages and one of the
lane pipeline.

Clocking and test
-----------------

==========  ========  ==============================================================
Clock       Period    Clocks
==========  ========  ==============================================================
core_clk    0.943 ns  the lanes and every top unit except the APB block
apb_clk     10 ns     the APB block, asynchronous to ``core_clk``
==========  ========  ==============================================================

There are two modes. In ``func`` the clocks run at the periods above. In
``shift`` both clocks run at 10 ns with ``scan_en`` and ``test_mode`` high.
Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes, with 5%
OCV on cells and nets.

Every crossing between the two clocks is a toggle handshake through
``rxp_sync`` (two flops), with the data held in the sending domain until the
request is seen. Constraints bound each crossing by one core period of
delay and never cut it with a clock group.

We use full scan. Plain flops are swapped for SDFH cells after the
floorplan and stitched by location after global placement, each level with
its own chains. Clock gates (``rxp_clock_gate``, ICGx1) take ``scan_en`` on
SE, so shift opens every gate.

=========  ========  ==========  ===========================================
Chain      Clock     Level       Flops
=========  ========  ==========  ===========================================
0 to 15    core_clk  lanes       four chains a lane, lane k on 4k to 4k+3
16 to 18   core_clk  top         core-domain flops of the top
19         apb_clk   top         the APB block
=========  ========  ==========  ===========================================

No chain mixes clocks or ends on the first stage of a synchronizer. ASAP7's
SDFH has only a QN output, so a chain inverts at every flop, and the stitch
script records each chain's length and parity for the scan shift
simulation.

Once the clock tree is built, each chain is ordered again by clock leaf.
It keeps its flops and its ends, but visits them one leaf net at a time and
moves on to a leaf clocked no later than the one it leaves wherever such a
leaf is near. Placement order had sent almost every hop to another leaf,
and in the lane 9,773 flops missed hold in shift before repair. With the
leaf order 3,545 did, and the tree step's hold cells fell from 7,439 to
2,838 (lane run 014), for about 3,000 um more scan wire a chain.

Each chain ends on the flop nearest its ``scan_out`` port among those whose
clock arrives within 5 ps of the mean at the fast corner. The last flop
drives ``scan_out``, so it is a port register and must sit on the mean.
The leaf order had ended three lane chains on bank entry registers behind
their clock gates, 44 to 81 ps after the mean (lane run 032), and no
retap can move a register that hangs below a gate. With the new end the
lane's port registers sit -25.1 to +20.6 ps from the mean after the tree
step (lane run 034).

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low, asserted asynchronously
and released through ``rxp_reset_sync`` in their own domain. Each is also
brought into the other domain, whose logic takes it only at its own clock
edges (``rxp_reset_view`` on ``apb_clk``, ``rxp_sync`` on ``core_clk``), and
there it clears that domain's end of every handshake. A command cut by a
reset is dropped and never replayed. An APB access that ends after
``core_rst_n`` falls but before the APB block sees the reset takes effect
after it: its descriptor stays queued, and a TICK_INTERVAL write is sent
again.
Core logic uses a synchronous reset from the synchronizer, because no ASAP7
scan flop has an asynchronous one. The lanes receive the synchronized core
reset. Clock gates are forced open while their domain is in reset, so that
gated flops are reset too. Every valid and ready at a port is forced low as
soon as its reset asserts, without waiting for a clock edge. In ``shift``,
``test_mode`` bypasses the reset synchronizers.

The minimum lengths, what a reset of one domain alone does, and the first
cycle after each reset are specified in the Mallorca-RXP interface, section
"Resets".

Memories
--------

==================  =====  ===========  ===========  ====================  ==========
Macro               Count  Where        Size (um)    Wrapper               Power (mW)
==================  =====  ===========  ===========  ====================  ==========
fakeram_256x128     4      one a lane   16.72 x 84   ``rxp_sram_256x128``  5
fakeram_256x64      16     four a lane  16.72 x 42   ``rxp_sram_256x64``   3
fakeram7_256x256    4      top          33.25 x 84   ``rxp_sram_256x256``  9
==================  =====  ===========  ===========  ====================  ==========

All 24 are single port with no write mask, so every bitmap and wheel update
is a read-modify-write. Every pin is on the macro's left edge on M4, so each
macro is mirrored to face its logic. The power column is the figure that the
IR analysis assumes for each instance.

The kit's Liberty for these macros is typical only (218 ps clock to output,
50 ps setup and hold). Every timing figure that rests on an SRAM pin is
therefore an estimate, and we mark it so where it is reported. The
testbench's own SRAM model overwrites on a write, because the kit's model
ORs the new word into the old one.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The SRAM inputs come from flops, at most one mux level away, and the macros
need 50 ps of hold at every corner. We clock the SRAMs 40 ps ahead of the
flops that drive them, which avoids a string of hold buffers on each of the
macros' 74 to 266 inputs.

=============================================  ===========
Hold at an SRAM input, fast corner             ps
=============================================  ===========
flop clock to Q (SDFHx1 LVT, FF, 20 ps slew)   about 30
mux and wire                                   about 5
macro hold plus hold uncertainty               50 + 8
slack without offset                           about -23
slack with the SRAM clock 40 ps early          about +17
=============================================  ===========

The offset costs the SRAM input paths 40 ps of setup, which leaves them
about 750 ps at the slow corner, and gives the same 40 ps to the paths from
the SRAM outputs, whose data come 218 ps after the clock.

The tree builder would put the SRAMs on a tree of their own with the clock
gates, far ahead of the flops, so their clock pins come off the clock before
the tree is built. Each SRAM then gets a BUFx12 of its own beside its clock
pin (25 fF), fed from the ungated tree net within 60 um whose arrival brings
the SRAM nearest 40 ps ahead of the mean flop. A net behind a clock gate
never serves, and the root nets are left alone, because five long wires on
a root net slowed every ungated flop by up to 100 ps in the first attempt.
Lane run 010 gave offsets of 19 to 62 ps.

Lane clock feed
~~~~~~~~~~~~~~~

A lane's registers are clocked at its pin's arrival plus its own tree, which
its slow view gives as ``max_clock_tree_path`` (412 ps for the placed lane).
No net of the top's tree arrives early enough for that, since the top's
flops sit at the end of about ten BUFx12 levels. The lanes' clock pins
therefore come off the clock before the top's tree is built, like the
SRAMs', and each lane then gets a chain of its own from the clock port up
the spine beside its pins: a BUFx12 at the port, one every 120 um and one
beside the pin. A chain to L2 is about 360 um long and takes about 460 ps,
so delay buffers go in at the clock port ahead of the tree until L2's
registers meet the mean of the top's flops, and delay buffers beside the
other lanes' pins bring them to the same mean within 10 ps. On the placed
top of run 012 this took 7 buffers at the port, moved the top's mean from
729 to 878 ps at the slow corner and left the lanes' registers 6 to 8 ps
ahead of it (estimate, placement parasitics). The wheel SRAMs, whose near
taps all arrive late, get chains of their own from an earlier tap in the
same way.

Clock gates
~~~~~~~~~~~

Clock gates stand on wide register groups (input buffer entries, pipeline
payload, staging entries, per-message state). Each gate's enable is the
group's write enable ORed with the inverted synchronized reset, and comes
from a register with at most a few gate levels. The gate sits ahead of its
branch, so its enable has the period less the branch's insertion delay, the
ICGx1 setup (about 42 ps at SS) and the setup uncertainty.

Input hold
~~~~~~~~~~

Every input of a level is launched outside by a register clocked near the
mean arrival, and the port budgets allow a minimum input delay of 0. At the
fast corner a capturing flop can sit 60 ps or more after the mean, so each
input path needs that much delay. The fragment bits each reach six payload
entries beside the pin edge, where one hold cell for every load overfilled
the rows (lane run 011). The clock tree step therefore puts one HB4 delay
cell at every input port, and hold repair adds to it only where a load
still fails. The delay cell drives only a BUFx4 port buffer, which drives
the loads: a delay cell that drove the six entries itself left 35 pins
over the slew limit at the slow corner (lane run 019).

At the top the clock arrives about 840 ps after the port, so the 5%
derates alone set the early reference register and a late capturing flop
about 84 ps apart, and every input path needs that much delay at the slow
corner. A port whose net also feeds setup-critical logic loses its delay
cell in setup repair: ``ing_header[1:0]`` also select the lane credit for
``ing_ready``, and hold repair then stopped at -78.7 ps on the parser's pin
register (top run 031). After hold repair, every register data pin that
still misses gets a delay cell of its own, the largest that its setup
slack allows. On run 031's global route this took 199 cells and left hold
at +2.0 ps at both corners with setup unchanged (estimate).

Top clock tree
~~~~~~~~~~~~~~

The top's ``core_clk`` tree is a trunk of BUFx12 stations up the spine,
with taps at each station and a local tree below each tap. The tree step
finds every station, tap and feed from instance locations, so the tree
follows the lanes and the wheel band when the lane width changes. Only the
local trees come from ``clock_tree_synthesis``, which is given the tap nets
and the gated nets and nothing above them.

The trunk starts with a BUFx12 at the ``core_clk`` port at the south end of
the spine. It climbs the middle of the spine, with a station at the height
of each lane's clock pin and one where the spine meets the wheel channel,
and then runs west along the channel with a station for about every 70 um.
No hop is longer than 140 um. The stations on run 021's placed top (130-um
lanes, where x 165 um is the middle of the 70-um spine) were:

=======  ==============  ===============================================
Station  Position (um)   Where
=======  ==============  ===============================================
0        194, 2          ``core_clk`` port, under the parser
1        180, 58         halfway to the first lane pin
2        165, 114        L0 and L1 clock pins
3        165, 250        L3 clock pin, merge and completion units
4        165, 385        L2 clock pin
5        165, 407        spine meets the wheel channel
6        124, 407        wheel channel, east half
7        41, 407         wheel channel, west half
=======  ==============  ===============================================

Every sink of the clock port goes to its nearest station, onto one of these
taps, each a BUFx12 at the centre of its sinks:

* plain registers,
* clock gates with a tree below them (more than 24 registers),
* clock gates that drive their registers directly (the completion unit's
  128 slot gates and the four wheel-station gates of 17 registers),
* the port registers of one interface. The gates in front of them
  (``u_parser.u_pin_gate``, ``u_merge.u_port_gate``,
  ``u_completion.u_record_gate``) go on one tap, the few plain port
  registers on another. The port registers are found by tracing the
  ``ing_``, ``axi_`` and ``cpl_`` ports through logic to the first
  register.

=====================  =======  ===============  =========================
Port tap               Station  Position (um)    Registers
=====================  =======  ===============  =========================
ingress                0        159, 11          539, 536 behind the gate
AXI                    3        189, 212         582, 572 behind the gate
completion             3        188, 215         288, 282 behind the gate
=====================  =======  ===============  =========================

The APB domain keeps its own root at ``apb_clk`` on the west edge, with one
tap for its 276 plain registers and one for its eight entry gates.

Each lane's clock pin has a chain of its own from the clock port, with a
BUFx12 at least every 140 um and one beside the pin, because the lane
needs its pin about 384 ps ahead of the top's registers. Fed from the
trunk, L2 came about 70 ps later, and its pin then set the insertion of
the whole top. Each wheel SRAM has a BUFx12 beside its clock pin, fed from
the nearest station.

Balancing
^^^^^^^^^

After the local trees are built, a leaf whose registers see more than
45 ps of slew is split in two, with a second buffer on the same input, so
both halves stay at the same depth. Then BUFx12 delay cells (about 28 ps
each at the slow corner) bring every group to the latest group's mean
arrival, which becomes the top's insertion. A group is a tap of plain
registers, a clock gate with the registers behind it, or the port
registers of one interface. Delay that every tap of a station needs goes in
once, ahead of the station's taps, and delay that every gate of a tap
needs goes in once, ahead of the tap. The balance takes four rounds at
most, each measured afresh with placement parasitics, and never removes a
cell.

=========================  =========================================  ==============
Group                      Target                                     Tolerance
=========================  =========================================  ==============
every ``core_clk``         the insertion                              p01 to p99
register                                                              within 40 ps
port registers             the mean register arrival                  +-30 ps
lane clock pin             the insertion less the lane's own tree     +-10 ps
                           (``max_clock_tree_path``, 384 ps slow)
wheel SRAM clock pin       the insertion less 40 ps                   +-10 ps
register clock pin slew    at most 50 ps
=========================  =========================================  ==============

The port registers' limit at sign-off is 47 ps (5% of the period), so
the +-30 ps target leaves 17 ps for routing.

Result on the placed top
^^^^^^^^^^^^^^^^^^^^^^^^

Slow corner, placement parasitics with clock wires at M5's resistance,
as the tree step sets them. The run 021 column is the stock tree of that
run measured the same way.

=================================  ==================  ==================
Figure                             Run 021             Trunk and taps
=================================  ==================  ==================
register arrival p01 / p50 / p99   684 / 742 / 808     733 / 754 / 770
port registers from the mean       -29 to +157         -20 to +5
port registers outside +-30 ps     326 of 1,409        0
lane registers from the mean       -19 to +69          -10 to +7
wheel SRAMs ahead of the mean      -23 to +68          38 to 51
worst register clock pin slew      215 ps (119 > 50)   46 ps (0 > 50)
setup / hold before repair         -206 / -207         -178 / -118
=================================  ==================  ==================

The tree adds 8 trunk stations, 24 taps, 10 lane repeaters and about 490
delay cells. Its balance settles in three rounds, and the tree step's own
part takes about two minutes.

Notes
^^^^^

* Reading the SDC again puts the platform's clock RC (51 ohm/um) back.
  The top's clock routes on M4 to M7, whose table values lie near M5's,
  so at the top the stage sets M5 again after each read, and the
  balance, leaf split, repair and reports see one estimate. Extracted
  parasitics have not yet confirmed it.
* The tree builder clones a tap driver whose sinks lie far apart and hangs
  the clone above the tap's delay cells (run 029: record_expired 430 ps
  early). Taps and gates are held FIRM while it runs, and the stage stops
  if a sink leaves its tap.
* Delay cells scale with the corner and wire does not. The stations near
  the clock port carry 11 to 15 shared delay cells, and the far stations
  long trunk hops, so the balance made at the slow corner is looser at the fast
  one (register arrivals p01 to p99 within 42 ps there, against 37 ps).
* The port gates' enables (``axi_wready`` into ``u_merge.u_port_gate``,
  ``cpl_ready`` into ``u_completion.u_record_gate``) remain the worst
  setup paths, because each gate is clocked ahead of the mean by its own
  branch.
* The trunk has no non-default rule of its own. Placement parasitics
  cannot show a layer choice, so we leave that to the router until a
  global-routed tree shows the need.
* Figures rest on the abstract lane views and the typical-only SRAM
  model, and are estimates.
* Extracted after the detailed route (run 047), the long hops of the lane
  feeds took 110 to 144 ps each where the placement estimate had given
  far less, and lane 2's clock pin came 134 ps after its target (lanes
  0, 1 and 3: 36, 8 and 30 ps). The axi port registers sat 70.5 ps ahead
  of the mean at the slow corner, against 52.5 ps estimated. The top's
  own ECO stage on the routed database (``10_top_eco``) therefore
  measures both again with routed parasitics: a lane pin later than its
  target loses delay cells of its feed, none past the target, and port
  registers more than 30 ps ahead of the mean get a BUFx12 chain of
  their own on their leaf.

Floorplan and partitions
------------------------

The top is an L around the host interface block, which sits in the
north-east notch. The long leg is the west column and the short leg the
south row. A vertical spine of top logic runs up the long leg beside the
lanes, and every lane has all its ports on one vertical edge that faces the
spine. ASAP7 leaves the top only M7 over a lane, and M7 runs north to
south, so the long buses run north to south.

The top's dimensions follow from the lane outline set at RTL freeze (see
RTL freeze and outlines). Lane positions are as built, on the lane grid.

::

   y (um)  x = 0         126.36   196.36                  323.80
    505    +-----------------------+
           | wheel SRAMs, walkers, |   apb_ and scan pins on the west edge
           | APB block, counters   |
  395.9    +--------------+        |
           |  L2 (R0)     |   s    |
  270.9    +--------------+   p    |               notch
           |  channel     |   i    |        host interface block
  260.7    +--------------+   n    |
           |  L3 (R0)     |   e    |<-- cpl_ pins on the notch's west edge
    145    |              |        +-----------------------+
  135.7    +--------------+ merge, |  axi_ band            |<-- axi_ pins on the
           |  channel     | compl. |                       |    notch's south edge
  125.6    +--------------+        +-----------------------+
           |  L0 (R0)     |        |  L1 (MY)              |
           |              | parser |                       |
      0    +--------------+--------+-----------------------+
                           ing_ pins

* Lanes are 126.36 x 125 um. L0 is at the south-west corner, L3 and L2
  stand above it with 10-um channels between them, and L1 lies in the short
  leg against the spine, mirrored (MY) so that its pin edge faces west
  toward the spine.
* The spine is 70 um wide (x 126.36 to 196.36). The parser stands at its
  south end over the ``ing_`` pins. The merge and completion units stand
  at the inner corner, beside both notch edges, where the four ``out_``
  buses converge. The four wheel memories, their walkers and the APB block
  fill the north end.
* Each lane's five macros stand in three 84-um columns on the lane's west
  edge, away from the spine.
* L2 is the farthest lane. Half of its ``out_`` bus crosses L3 on M7 as a
  feedthrough, so that the spine carries about one lane's ``out_`` traffic
  at any cut. The Mallorca-RXP bus plan gives every top bus its stations,
  layer and path and counts the tracks at every cut.

==============  =====================================================================
Layers          Use
==============  =====================================================================
M1 to M6        lane signals, lane supply pins on M6
M1 to M7        top signals, M7 over a lane only for the top
M8, M9          power only, fed from the bump points in the top's configuration
==============  =====================================================================

The top's M7 straps reach the lanes' M6 supply pins at a pitch that leaves
the M7 tracks of the L2 feedthrough free.

Sizes and margins
-----------------

Cells and lane area
~~~~~~~~~~~~~~~~~~~

The requirements estimate about 21,000 cells a lane and 17,000 at the top.
Neither estimate counted all the registers that the function needs, so at
RTL freeze we took the planned sizes from the synthesis of the frozen RTL
(commit ac4d57c).

===================  ========  ============  ================================
Item                 Estimate  Planned       Source
===================  ========  ============  ================================
lane cells           21,000    about 32,500  32,532 at synthesis (run 019)
lane flops           9,000     10,449        run 019 synthesis
top cells            17,000    about 70,000  70,306 at synthesis by the size
                                             check's count, buffers and ties
                                             aside, 76,593 in all (run 020)
top flops                      18,968        run 020 synthesis
lane macro area                4,213 um2     three columns of 16.72 x 84 um
``STAGING_ENTRIES``  3         2             nearest 21,000 lane cells
===================  ========  ============  ================================

The flop counts are taken by instance name from the synthesized netlists.
Most of the lane's flops hold 512-bit payload, in the fragment input
buffer, the three pipeline stages and staging. Every flop is a scan flop.

=========================================================  ======
Lane registers (run 019 synthesis)                         Flops
=========================================================  ======
fragment input buffer, six entries (``u_frag_payload``,    3,494
``u_frag_buffer``), and control buffer (``u_ctl_buffer``)
payload stages IS, AC and ST (``u_is_data``,               1,536
``u_ac_data``, ``u_st_data``)
staging, two entries (``u_staging``)                       1,197
message state, 256 entries (``u_state``)                   2,304
bitmap write buffers (``g_bank``)                          1,444
context, ST word and control                               474
total                                                      10,449
=========================================================  ======

``STAGING_ENTRIES`` is set within 2 to 4 to come nearest 21,000 lane cells.
At depth 3 the first synthesis gave 33,819 cells (run 006), so we set it to
2, which removes one 570-bit entry and its muxes. We did not pad or cut
function to approach the estimate.

At the top the estimate of 17,000 counted none of the stations, skid
buffers, per-message error flags or outstanding-write tables.

=========================================================  ======
Top registers (run 020 synthesis)                          Flops
=========================================================  ======
spine stations of the four lanes (``frag_`` 2,140,         2,488
``ctl_`` 276, ``whl_`` 72)
``out_`` stations with their two-entry skid buffers        4,656
wheel row and walk registers (``u_wheel``)                 3,292
completion record queues and record registers              2,860
outstanding-write tables, 32 entries per AWID              1,064
per-message error flags, 256 per lane                      1,024
merge write pair and spare (``u_merge``)                   1,178
control muxes, parser, APB block, registers, counters      2,406
and the rest
total                                                      18,968
=========================================================  ======

For placed timing at the top, the merge and completion units each hold
their port in a pair of equal entries (``g_entry`` in the merge unit,
``g_pair`` in the completion unit). A load goes into the entry that
``write_slot`` names, under that entry's own clock gate, and the ports are
driven through a 2:1 mux from the entry that ``read_slot`` names.
``read_slot`` flips when the port completes, and ``write_slot`` is
``read_slot`` inverted while the pair holds one. So ``axi_awready``,
``axi_wready`` and ``cpl_ready`` reach only the pair count, the valids and
``read_slot``, and never a clock gate enable. ``read_slot`` is held in 16
copies in the merge unit and 8 in the completion unit, each selecting about
36 mux bits, because one flop with a buffer tree to all 572 selects left
the placed top at -85.1 ps (slow corner) on ``axi_wdata``. The round-robin
grants of both units are flattened, and the skid's head record bit, the
outstanding-full flag and the wheel's walk-empty flag are registers. The
completion unit looks up the error flag of each lane's queue head before
its round robin picks a lane, the wheel holds the bit of its write stage
decoded as two one-hot halves of 16, and the parser's ready register takes
the ingress header's lane bits through the last mux only.

The first version kept a port register with a spare entry behind it. This
brought the placed top from -760 to about -70 ps. The latencies stayed 9
and 12 cycles, and the top came to 75,907 cells after placement (run 012).
The port register's gate enable still waited for the ready inputs, though,
and a gate high in the clock tree is clocked 135 to 195 ps ahead of the
mean flop. At the global route of run 021 the worst setup path (-91.9 ps,
slow corner) ran from ``axi_wready`` into that enable. Cloning the gate
down to its sinks in the tree stage (12, 24, 32 and 64 sinks per clone)
made that slack worse, because the clones were still clocked 72 to 146 ps
early. We therefore replaced the port register and spare with the two
entries. Every valid, pop and count, and the data offered with a valid,
is the same in every cycle as before. The merge unit gains 16 flops and
the completion unit 8 (the ``read_slot`` copies), and each keeps its two
clock gates.

The locked limits set ``cells`` at 42,000 for the lane, twice the
requirements' estimate, and at 140,000 for the top, twice its planned size.
The sign-off command reads ``cells`` as the planned size and allows 1.5
times it. By its count, which leaves out buffers and ties, the lane of run
019 has 29,834 cells against 63,000 and the top of run 020 has 70,306
against 210,000.

Lane outline
~~~~~~~~~~~~

The lane is 126.36 x 125 um, set at RTL freeze (see RTL freeze and
outlines). The height of 125 um holds the 84-um macro columns with 41 um of
rows above them, and it sets the length of the pin edge and the lane pitch
of the top. The core stops two rows short of the north and south edges, so
it is 123.92 um tall and holds 458 rows (123.66 um). The width holds three
macro columns of 16.72 um with 8.64-um pin-side channels, which end at
x 68.7 with the halo, and leaves about 57 um of logic beside the pin edge.
With 16.2-um channels the placer put half of bank 2's logic in the channel
behind its pins (111 of 202 connections west of the macro, lane run 025's
first placement); at 8.64 um every bank's connections lie east of it.

Lane pin edge
~~~~~~~~~~~~~

The interface's lane port table gives 1,236 ports.

============================================  =====
Group                                         Ports
============================================  =====
``frag_`` (535 in, 4 out)                     539
``ctl_`` (69 in, 3 out)                       72
``out_`` (595 out, ``out_ready`` in)          596
``whl_``                                      18
clock, reset, ``scan_en``, ``scan_in``,       11
``scan_out``
total                                         1,236
============================================  =====

Pins stand on M4 (pitch 48 nm) and M6 (pitch 64 nm) at every second track.
That gives 10.4 pins per um on M4 and 7.8 on M6, or 18.2 per um together.
The 125-um edge has 1,302 places on M4 and 976 on M6, 2,278 in all, so the
ports fill 54% of it and need 68 um of edge. The Mallorca-RXP bus plan
gives the order of the groups along the edge.

Top outline
~~~~~~~~~~~

The long leg is one lane and the spine, 126.36 + 70 = 196.36 um wide. The
spine width was set at RTL freeze from the busiest cut of the bus plan with
half of L2's ``out_`` bus over L3, where 1,660 signals at 70% of the free
M5 and M7 tracks (34.1 a um) needed 69.5 um. With the lane's 596-bit
``out_`` bus that cut holds 1,690 signals and would need 70.8 um. The
short leg adds L1 against the spine and a margin of two core insets
(2 x 0.54 um), so the top is 196.36 + 126.36 + 1.08 = 323.80 um wide. The
height is three lanes and two 10-um channels (3 x 125 + 2 x 10 = 395 um)
plus a 110-um band at the north end for the wheel memories (84 um tall)
and their logic, 505 um in all. The notch begins 20 um above L1, where the
``axi_`` band ends (y 145), and is 127.44 x 360 um.

RTL freeze and outlines
~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ac4d57c. A later RTL change needs a reason
from a report, a review finding or a failing test, named in its commit.

Partition utilization is the standard-cell area over the core less the
macros, taken at placement, before the tree and repair add cells. The
requirement of 54% sets the lane width at RTL freeze, and the target
script holds the placed lane to 54% within one point.

The frozen RTL was placed in run 019 on the first outline of 130 x 125 um:

* the rows there cover 16,073 um2, 129.98 x 123.66 um
* less the macros, 16,073 - 4,213 = 11,860 um2
* the placed cells take 6,158 um2, 51.9% of that

At 54% the same cells need 6,158 / 0.54 = 11,404 um2, or 15,617 um2 with
the macros, which on 123.66 um of rows is 126.3 um wide. We set the width
to 126.36 um, 2,340 sites of 0.054 um, so the lane is 126.36 x 125 =
15,795 um2, under the specification's goal of 15,800 um2. Its rows cover
15,626 um2, and run 019's cells give 6,158 / (15,626 - 4,213) = 54.0%
placed. The 3.64 um come out of the logic strip beside the pin edge, where
the fragment payload and the input hold cells sit densest.

The cell area grows after placement. On the first outline it grew
through the tree and repair as follows (run 016, RTL of commit 10874f0,
whose lane differs from the frozen one only in simulation checks):

============================  ======  =============  ===========
Stage (run 016, 130 um)       Cells   Cell area um2  Utilization
============================  ======  =============  ===========
synthesis                     32,330  5,188          43.7%
placement                     31,775  6,051          51.0%
after tree and global route   37,692  6,896          58.1%
============================  ======  =============  ===========

Run 019 ended at 7,120 um2, 60.0% of the old core less macros. The same
area would fill 62% at 126.36 um. The detailed router of run 016 needed
several passes at 58%, so routing on the new outline is still to be shown.

The top's outline follows from the lanes, the spine and the wheel band
(323.80 x 505 um with the 127.44 x 360 um notch) and not from its
utilization, which was 28.4% placed in run 017 and 28.2% in run 020, both
on lanes of 130 um.

Port budgets
~~~~~~~~~~~~

=============  =========  ======================  ======================
Ports          Period     Block's share           Outside (external)
=============  =========  ======================  ======================
``ing_``       0.943 ns   40%, 377 ps             60%, 566 ps
``axi_``       0.943 ns   45%, 424 ps             55%, 519 ps
``cpl_``       0.943 ns   45%, 424 ps             55%, 519 ps
``apb_``       10 ns      50%, 5 ns               50%, 5 ns
lane buses     0.943 ns   70%, 660 ps             30%, 283 ps
lane reset,    0.943 ns   50%, 472 ps             50%, 472 ps
scan data
=============  =========  ======================  ======================

Every top input is registered at the pin and every top output comes from a
register, so the block's share holds a pin buffer, a short wire and the
flop's setup or clock to Q. The shares are taken from the mean clock
arrival at the port registers.

Every ``frag_``, ``ctl_``, ``out_`` and ``whl_`` port of a lane faces a
station register in the top's spine. Outside the lane that path is the
station's clock to output (60 to 75 ps at SS), one repeater and up to 40 um
of M4 or M6 to the pin (about 50 ps), and up to 50 ps of skew between the
two levels' trees, about 17 to 19% of the period. We give the outside 30%,
which keeps margin for the longer stubs of L1 and L2, and the lane 70%. The
lane's ``core_rst_n`` crosses the die from the top's reset synchronizer and
its scan data come from the chain ends, so each gets 50% outside.

Latency
~~~~~~~

Both limits count ``core_clk`` edges without contention, from the ``ing_``
transfer or the tick (edge e or t) to the first edge that samples
``axi_awvalid`` or ``cpl_valid`` high. The tables name the edge at which
each register is loaded, so its output is first sampled high one edge
later. The lane's share is taken from the Lane pipeline note, section
"Latency": an input sampled at edge k gives ``out_valid`` sampled high at
k + 5 for a write and for an expire's record. The wheel's share is taken
from the Timing wheel note, section "Expiry latency".

=================================  ======  =====================================
Fragment header to write request   Edge    Register loaded
=================================  ======  =====================================
``ing_`` transfer                  e       pin register
``frag_`` station at the lane      e + 1   station
lane input (k)                     e + 2   fragment buffer
lane staging                       e + 6   ``out_valid``, sampled at k + 5
``out_`` station                   e + 7   station
merge                              e + 8   AW and W registers, ``axi_awvalid``
first edge sampling it high        e + 9   9 cycles against 18
=================================  ======  =====================================

=================================  ======  =====================================
Wheel tick to completion record    Edge    Register loaded
=================================  ======  =====================================
tick                               t       scan issues, row read
row                                t + 1   walk register
walk                               t + 2   control register, lowest set bit
``ctl_`` station at the lane       t + 3   station
lane input (k)                     t + 4   control buffer
lane staging                       t + 8   ``out_valid``, sampled at k + 5
``out_`` station                   t + 9   station
merge                              t + 10  completion queue
``cpl_`` register                  t + 11  ``cpl_valid``
first edge sampling it high        t + 12  12 cycles against 14
=================================  ======  =====================================

The merge passes a request from the ``out_`` station straight to its AW
and W registers or to the completion queue when its skid buffer is empty,
which it is without contention. The fragment path keeps nine cycles of
margin and the expiry path two, after the stations on ``ctl_`` and
``out_`` have taken one cycle each. At most two more registers may
therefore be added between the tick and ``cpl_valid``. The latency run
measures both paths in RTL and netlist simulation.

Throughput and arm rate
~~~~~~~~~~~~~~~~~~~~~~~

Ingress takes one 512-bit payload beat a cycle, 512 bits / 0.943 ns =
543 Gb/s. The parser holds credits for each lane's input buffers
(``FRAG_CREDITS`` 6), so a lane takes one fragment a cycle whatever its
staging depth.

An arm costs one APB write, two ``apb_clk`` cycles or 20 ns. The queue
drains through a toggle handshake. Its request leaves at an APB edge, the
core takes it within about four core cycles, and the acknowledge passes
the APB synchronizer at the next two edges, so the next request leaves
three edges, 30 ns, after the last. Each handshake carries up to two
descriptors, which is 15 ns a descriptor. The crossing therefore keeps
ahead of the APB, and the steady-state arm rate is the APB's own, one arm
per 20 ns. At line rate a message of 22 fragments takes 22 x 0.943 =
20.7 ns of ingress, so line rate needs messages of at least 22 fragments
on average. The sustained workload keeps to that size.

The registers run of the bench measures both rates. It writes 128 arms
back to back, none is refused and they are accepted at one per 20.0 ns,
and a queue filled during the wheel clear is decided at about 12.6 ns a
descriptor from the end of the clear. With a single descriptor per handshake the
crossing would take 30 ns an arm, fill the queue within 24 writes and hold
line rate only for messages of 32 fragments or more.

The arm rate is not the only limit. A lane's fragment buffer covers the
four-cycle credit loop with two entries to spare, so every lane cycle that
its pipeline spends on anything but a fragment refuses a beat while that
lane's beats come back to back. The pipeline therefore carries only
fragments and expires. Arms and base writes are decided beside it, at the
head of the control buffer, in SRAM cycles that the fragments leave free,
and a completed message's record leaves ``out_`` with the write of its
closing fragment. Over four lanes the merge serves a lane whose ``out_``
station is full ahead of the others, and the completion unit keeps four
records a lane for their write fence. The bench's ``lane_rate`` run
(seed 1, run 058) refuses no beat for one lane's in-order messages, for a
256-fragment message under eight arms or for sustained in-order batches of
16 messages, and 6 of 41,940 offered cycles for sprayed batches (542.9
Gb/s), where several lanes' stations are full at once. The balanced
workload reaches 542.9 Gb/s.

Staging absorption
~~~~~~~~~~~~~~~~~~

Staging absorbs AXI back-pressure. When the host stops taking writes, each
lane keeps accepting fragments until its staging is full, then its pipeline
holds and its input buffer fills from the credits the parser still has.
Only then does ``ing_ready`` fall for a beat of that lane. Because the merge
serves the lanes round robin, an AXI stall stalls all four lanes at once.

===================  =========================  ============================
``STAGING_ENTRIES``  Stall absorbed, one lane   Stall absorbed, traffic
                     at full rate (cycles)      spread over four lanes (cycles)
===================  =========================  ============================
2                    2                          8
3                    3                          12
4                    4                          16
===================  =========================  ============================

The input buffer adds up to six fragments a lane on top of these figures,
less those in flight on the credit loop. The depth chosen at first
synthesis is marked in the cell table above, and the axi run fills staging
at its limit.

IR drop
~~~~~~~

The drops of the lane grid and of the top grid add, so we share the 3%
between them as 1% for the lane and 2% for the top, both of 0.7 V at the
typical corner where the sign-off command analyses IR. That is 7.0 mV in a
lane and 14.0 mV in the top. The project's IR script also reports the drop
at 0.63 V with the macro currents scaled by 0.7 / 0.63.

=======================  ==========  =============  ==============
Macro current            Power (mW)  At 0.7 V (mA)  At 0.63 V (mA)
=======================  ==========  =============  ==============
one lane (5 + 4 x 3)     17          24.3           27.0
wheel (4 x 9)            36          51.4           57.1
whole block              104         148.6          165.1
=======================  ==========  =============  ==============

At 0.63 V the same grid carries 11% more current against a supply 10%
lower, so a drop of p% of 0.7 V reads 1.23 p% of 0.63 V. To keep the
0.63 V report within the same shares we size the grids for 0.8% in a lane
and 1.6% in the top at 0.7 V. Cell power comes from the workload run at the
first full pass, and both IR figures of that pass are still to be measured.

Each lane draws about 59 mW at placement (84 mA at 0.7 V), and all of it
enters through the M6 strips of its supply pins. The top routes nothing
below M7 over a lane, so each lane gets its own M7 straps at about 5.2 um,
with the VDD and VSS straps of a pair 0.072 um apart. One pair stands
astride the middle of the pin strips and one flush with the lane's edge
away from its pins, because the power analysis draws a block's current at
the centre and the ends of each pin shape. The spine keeps M7 at 10.8 um
for its buses. M8 runs at the lane pin pitch of 5.4 um (1.6 um wide,
1.0 um apart), and M9 stays at 7.2 um but is 1.9 um wide, so that its
strap centres, and with them the bump points, do not move.

On run 031's placed database with lane 032 and the sign-off bump points,
the project's IR script read 2.46% VDD and 3.59% VSS for the top with the
old grid, and 1.30% VDD with the new one (estimate). VSS stayed at 3.57%
on the last row under the notch's south edge, which ran on to 144.72 um
off the row grid, under the AXI pins whose M5 cut the straps short.
Without cells in that row the top read 1.30% VDD and 1.53% VSS (1.60% and
1.89% at 0.63 V, estimate), so the core's notch edge is now rounded down
to the row grid. Neither change has been built into a routed top yet, and
the drop with the rounded edge is still to be measured.

Cells and channels
~~~~~~~~~~~~~~~~~~

* SLVT cells make at most 32% of the cells over both levels. LVT is named
  first, so flops and clock buffers are never SLVT. With about 40% of the
  cells being flops, SLVT may take at most about half of the gates.
* Plain channels between partitions are at most 12 um. The two channels
  between stacked lanes are 10 um (10.17 um on the lane grid) and hold
  only the repeaters of the L2 feedthrough. L1 lies against the spine, with
  no channel between them.
