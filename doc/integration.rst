Mallorca-RXP integration notes
==============================

Mallorca-RXP is delivered as one hard block, ``rxp_top``, with its four
lane partitions (``rxp_lane``, instances ``u_lane0`` to ``u_lane3``)
merged into it. The block takes fragments from the adjacent packet pipeline
on ``ing_``, writes them to host memory through the host interface block on
``axi_``, reports each message on ``cpl_`` and is programmed over APB.
Ports, registers and behaviour are specified in the Mallorca-RXP interface.

The lane is signed off (run 044; before it runs 034 and 037). The top on
lane 044 is routed with its ECO (run 050) and fails its sign-off run on
slack and electrical (run 051), so the block is not signed off. Where
a figure below comes from an earlier top or rests on an estimate, we say so.

Outline and notch
-----------------

The block is an L of 323.80 x 505 um around the host interface block, which
sits in the north-east notch. The long leg is the west column, with lanes
L0, L3 and L2 and the spine of top logic beside them. The short leg is the
south row, with L1 against the spine. The sizes follow from the lane outline
of 126.36 x 125 um and are derived in the Mallorca-RXP plan, section
"Top outline".

=========================  ==========  ==========
Outline corner             x (um)      y (um)
=========================  ==========  ==========
south-west                 0           0
south-east                 323.80      0
notch, south-east          323.80      145
notch, inner corner        196.36      145
notch, north-west          196.36      505
north-west                 0           505
=========================  ==========  ==========

The notch is 127.44 x 360 um (x 196.36 to 323.80, y 145 to 505) and holds
no shape of the block. The L covers 117,641 um2 of its 163,519-um2 bounding
box.

Top signals route on M2 to M7, and M8 and M9 carry the supply mesh over the
whole L, so the chip routes nothing across the block.

Pins
----

Pins stand at every second track, on M5 and M7 on the horizontal edges and
on M4 and M6 on the vertical edges. The pin step spreads each group evenly
over its segment. The order and positions follow the Mallorca-RXP bus plan,
section "Top pin groups", and the spans below are those placed in run 031.

===================================  =====  ==================================  ======  ==================
Group                                Ports  Segment                             Layers  Placed, run 031
===================================  =====  ==================================  ======  ==================
``ing_``                             578    south edge, x 126.36 to 196.36      M5, M7  x 127.4 to 190.7
``core_clk``, ``core_rst_n``,        42     south edge, same segment, after     M5, M7  x 190.8 to 195.3
``scan_en``, ``test_mode`` and the          ``ing_``
scan ports of every chain but 18
``axi_``                             666    notch's south edge (y 145),         M5, M7  x 197.4 to 322.6
                                            x 196.36 to 323.80
``cpl_``                             290    notch's west edge (x 196.36),       M4, M6  y 146.0 to 203.8
                                            y 145 to 205
``apb_``, ``apb_clk``,               85     west edge, y 395 to 419             M4, M6  y 396.0 to 417.8
``apb_rst_n``, ``scan_in[18]``,
``scan_out[18]``
===================================  =====  ==================================  ======  ==================

The west edge below y 395 belongs to the lanes, whose M4 and M6 the top
cannot use, so no pin stands there. Chain 18 holds the flops around the
wheel memories at the north end, and its two ports stand with APB to keep
its ends short.

Host interface block
--------------------

The host interface block fills the notch. Its AXI pins face the notch's
south edge and its completion pins face the notch's west edge, both
starting at the inner corner (196.36, 145). The block's merge and
completion units stand at that corner, beside both notch edges.

* The handshake pins come first in each segment, nearest the corner
  (``axi_wready``, ``axi_wvalid``, ``axi_awready``, ``axi_awvalid``, then
  ``axi_b``, and ``cpl_ready``, ``cpl_valid``), because the ready inputs
  must reach the merge and completion units within the block's share of
  the period.
* Every ``axi_`` and ``cpl_`` port is registered inside the block. The host
  interface block may use 55% of the period (519 ps) on its side, as given
  in "Port timing budgets".
* ``core_rst_n`` must also reset the host interface block's AXI and
  completion side (see "Resets").
* The block's LEF has no OVERLAP layer, because the kit's technology LEF
  has none. Its size is the 323.80 x 505 um bounding box and the notch is
  left free of obstructions, so the chip floorplan must allow the host
  interface block's box to overlap the block's.

Clocks
------

===========  ========  ========================  ==================================================
Clock        Period    Enters                    Requirement
===========  ========  ========================  ==================================================
core_clk     0.943 ns  south edge, after         the chip's core clock at 1.06 GHz, also the clock
                       ``ing_``                  of the packet pipeline's ``ing_`` side and of the
                                                 host interface block's AXI and completion side
apb_clk      10 ns     west edge, with APB       the chip's APB clock, with no phase or frequency
                                                 relation to ``core_clk``
both, shift  10 ns     the same pins             the tester's shift clock on both pins
===========  ========  ========================  ==================================================

Every crossing between the two clocks is a handshake synchronized inside
the block, so the chip needs no constraint between them beyond declaring
them asynchronous.

Inside the block ``core_clk`` runs from a BUFx12 at its pin up a trunk of
stations in the spine, with taps and local trees below them, and each lane's
clock pin has a chain of its own from the port. The tree aims the port
registers of each interface at the mean register arrival within 30 ps, and
the sign-off limit on them is 47 ps. ``apb_clk`` has its own root at
its pin on the west edge. The tree is described in the Mallorca-RXP plan,
section "Top clock tree".

Insertion delay
~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's port
registers. The chip's tree must therefore deliver ``core_clk`` to the
block's pin earlier than to the neighbouring registers, by the block's
insertion delay. No routed top on the current lanes exists yet, so the
top's figures below come from the tree stage, with placement parasitics.

=================================  ================================  ==========================================
Figure                             Value                             Run and basis
=================================  ================================  ==========================================
top ``core_clk``, mean register    847.6 ps (balance target          run 038, tree stage, slow corner, with the
arrival                            848.6 ps), tap groups 836 to 869  M5 clock RC (estimate)
                                   ps
top ``ing_``, ``axi_`` and         -18.8 to +20.2 ps from the mean   run 029, tree stage (estimate)
``cpl_`` port registers
top ``apb_clk`` registers          not measured                      no run record gives it
lane ``core_clk``, mean register   411.2 ps, port registers -25.1    runs 034 and 037, tree stage (estimate)
arrival                            to +20.6 ps from it
lane port skew                     35.7 ps at SS (limit 47.15 ps)    run 037, sign-off run
=================================  ================================  ==========================================

The insertion delay of the final pair, for every port group and at both
corners, comes with the routed top on the 126.36-um lanes. Its Liberty
views will carry it as ``max_clock_tree_path``, as the lane's views do.

Resets
------

Both resets are active low and may be asserted and released at any time,
because each is synchronized inside the block. ``core_rst_n`` enters on the
south edge and ``apb_rst_n`` on the west edge.

============  ==================================================
Reset         Minimum length
============  ==================================================
core_rst_n    4 ``core_clk`` cycles, with ``core_clk`` running
apb_rst_n     2 ``apb_clk`` cycles, with ``apb_clk`` running
============  ==================================================

``core_rst_n`` must be the reset of the AXI and completion interfaces of
the host interface block as well. Writes and records that are outstanding
when it asserts are lost, and the host interface block must drop the B
responses it still holds for them, because the block's write fence starts
again from zero. While a reset is asserted the block offers and takes no
transfer on the ports behind it, from the moment the reset falls.

After a core reset the block clears its wheel for 258 cycles. STATUS bit 0
reads 1 from then on, and descriptors written earlier wait in the queue
until it does. The effect of each reset alone is given in the Mallorca-RXP
interface, section "Resets".

Port timing budgets
-------------------

The chip may use the share of the period below outside each port, counted
from the mean clock arrival at the block's port registers. The minimum
outside delay is 0 on every port. Inputs are assumed driven by a
BUFx4_ASAP7_75t_R and outputs loaded with 10 fF. The shares are derived in
the Mallorca-RXP plan, section "Port budgets".

====================================  =========  ========================  ================
Ports                                 Clock      ``func``                  ``shift``
====================================  =========  ========================  ================
``ing_``                              core_clk   60%, 566 ps               60%, 6 ns
``axi_``, ``cpl_``                    core_clk   55%, 519 ps               55%, 5.5 ns
``apb_p*``                            apb_clk    50%, 5 ns                 50%, 5 ns
``scan_in``, ``scan_out``, bits 18:0  core_clk   50%, 472 ps, hold only    50%, 5 ns
``scan_in[19]``, ``scan_out[19]``     apb_clk    50%, 5 ns                 50%, 5 ns
``core_rst_n``, ``apb_rst_n``         none       943 ps from the pin,      10 ns, no hold
                                                 no hold
====================================  =========  ========================  ================

* In ``func`` the scan data of chains 0 to 18 have no setup check, because
  the tester samples ``scan_out`` only in shift and no register takes
  ``scan_in`` while ``scan_en`` is low. Their hold is checked.
* A reset is bounded from its pin to every synchronizer it reaches and has
  no hold relation to either clock.
* ``func`` holds ``scan_en`` and ``test_mode`` at 0, and ``shift`` holds
  both at 1.

The sign-off configuration holds the ``func`` shares of ``ing_``,
``axi_``, ``cpl_`` and ``apb_`` as locked limits. It adds the same shares in
``shift``, and 50% for the scan ports and ``test_mode`` in both modes.

Inside the block every lane port faces a station register of the top. The
lane keeps 30% outside for ``frag_``, ``ctl_``, ``out_`` and ``whl_``
(283 ps in ``func``, 3 ns in ``shift``) and 50% for ``core_rst_n`` and its
scan data (472 ps, 5 ns), in both its constraints and its sign-off
configuration. These matter only to a user of the lane's own views.

AXI4 write port
---------------

The block is an AXI4 write-only manager. It has no read channels, and the
write address signals that it does not drive (AWLOCK, AWCACHE, AWPROT,
AWQOS, AWREGION) are tied off by the integrator as the system needs.

==============================  =================================================
Item                            Use
==============================  =================================================
burst                           AWLEN 0, AWSIZE 6, AWBURST INCR, one beat
data                            64 bytes, WSTRB all ones, WLAST 1
address                         64-byte aligned, so no write crosses a 4 KB page
AWID                            lane number, 0 to 3
outstanding                     at most 32 writes per AWID, 128 in all
B order                         in order per AWID, as AXI4 requires
success                         OKAY or EXOKAY
error                           SLVERR or DECERR, reported in the record and in
                                WRITE_ERRORS
==============================  =================================================

``axi_awvalid`` and ``axi_wvalid`` rise together, and the host interface
block may take the two channels in either order. To sustain line rate it
must take one write a cycle and return B responses fast enough that fewer
than 32 writes per AWID are outstanding.

Completion port
---------------

``cpl_`` is a 288-bit record on valid/ready, one per armed message. A
record leaves only after the B responses of every earlier write of its lane
have arrived, so software may read a message's data as soon as its record
is seen. ``cpl_ready`` may be held low at any time. Records then queue in
the block, and a long stall holds the lanes and in the end ``ing_ready``.

APB programming
---------------

The APB block is an APB3 slave with a 12-bit byte address. A message is
used as follows.

#. After a core reset, write TICK_INTERVAL (16 to 65535 core cycles a tick)
   if 1024 is not wanted.
#. Before the first use of a message ID, write BASE_LO and BASE_HI, then
   BASE_SET with the ID. The base is written once and kept for every later
   use of the ID.
#. Arm the message with one write to ARM (ID, count minus one, slot,
   generation). Give each use a generation other than that of the previous
   use, and send the same generation in the headers of that use's
   fragments.
#. Count every write to BASE_SET or ARM that ends without PSLVERR, and
   start the message's sender only once DESC_RESULT shows its arm decided
   and accepted. A completed ARM write only queues the arm, and fragments
   that reach the lane before it are dropped. One read covers a batch of
   up to 16 writes.
#. Choose the slot at least two ticks ahead of the current tick. Tick n is
   taken at core edge 258 + (n + 1) x TICK_INTERVAL after the core reset
   and scans slot n mod 256, so a deadline can lie up to 256 ticks ahead
   (about 247 us at the reset interval). STATUS bits 15:8 give the row of
   the latest tick taken (zero before the first tick), and software picks
   the slot from that row. A STATUS read crosses into the core domain and
   can take up to 8 ``apb_clk`` cycles (about 85 core cycles), so at short
   intervals the margin must also cover the ticks taken during the read.
#. Re-arm an ID only after its record has left ``cpl_``. To change its
   base, write BASE_SET before the re-arm.

BASE_SET and ARM go into an eight-entry descriptor queue. A write to a full
queue ends with PSLVERR and queues nothing, and STATUS bits 7:4 show the
free entries. The crossing drains up to two descriptors per 30 ns, faster
than the APB can write them, so software can arm one message per 20 ns and
line rate holds while messages average at least 22 fragments.

Power
-----

The block has one supply, VDD, and one ground, VSS, at 0.7 V typical
(0.63 V at the slow corner). The static IR drop of the two levels adds, so
the budget is split into 2% of 0.7 V (14.0 mV) for the top's grid and 1%
(7.0 mV) for each lane's, both at the typical corner.

Grid
~~~~

The top's rails on M1 and M2 and its straps on M5 and M6 (5.4-um pitch)
stop at the lanes. M7 to M9 are built as follows.

=====  ==========================================  ==========  ==========
Layer  Straps                                      Width (um)  Pitch (um)
=====  ==========================================  ==========  ==========
M7     outside the lanes and wheel SRAMs, VDD      0.544       10.8
       and VSS 0.544 apart
M7     over each wheel SRAM, 0.544 apart           0.544       5.4
M7     over each lane, pairs 0.072 apart           0.544       about 5.2
M8     horizontal mesh, 1.0 apart                  1.6         5.4
M9     vertical mesh, 1.3 apart                    1.9         7.2
=====  ==========================================  ==========  ==========

* The spine keeps M7 at 10.8 um because its buses run on that layer.
* Each lane draws its whole current through the M6 straps of its own grid,
  which are the lane's supply pins. The lane pitch is the one nearest
  5.4 um that puts one M7 pair astride the middle of those strips and one
  flush with the lane's far edge, because both IR analyses draw a block's
  current at the centre and the ends of each pin shape. The pitch is
  computed for the R0 and the MY lanes separately.
* M8 runs at the lane pin pitch, and each pair sits astride a VDD and a VSS
  pin of L0.
* The M6 to M7 and M8 to M9 vias use cut pitches of 0.078 and 0.114 um,
  because the default arrays break the cut spacing rules.

The top's grid script declares no pin layer (the lane's declares M6), so
the form in which the top's LEF gives VDD and VSS is not yet established.
The chip feeds the grid on the M9 straps at the points below.

Bump feed points
~~~~~~~~~~~~~~~~

The ``[power]`` table of the top's sign-off configuration lists 138 feed
points on VDD and 128 on VSS, all on M9. The table is written by
``scripts/power_sources.py`` (under ``openroad -python``) from the top's
database.

* It places one 16-um bump pad a rail every 50 um. VDD pads are centred at
  x and y of 25 + 50k um, and VSS pads half a pitch further, at 50 + 50k um.
* A pad is kept where an M9 strap of its rail lies within 12 um of its
  centre (half the pad and 4 um of redistribution), and it is fed on the
  nearest such strap at three points 5 um apart.
* This gives 46 VDD pads and 44 VSS pads. The four VSS pads at y 500 have
  two points each, and the notch has none.

M9 was widened from 1.6 to 1.9 um without moving its strap centres, so the
points still fall on the committed grid. The chip's bumps must land on these
pads, because the sign-off IR check and the project's IR script both assume
exactly these points. A different bump plan needs the table written again
from the database and both IR checks run again.

Drop found
~~~~~~~~~~

======================================  ======  ======  ============================================
Level and grid                          VDD     VSS     Run and basis
======================================  ======  ======  ============================================
lane, own grid, routed                  0.31%   0.32%   run 037, sign-off run (2.16 mV at a bitmap
                                                        bank)
lane 032 inside the top                 0.66%   0.68%   run 031, placed top, project's script
                                                        (estimate)
top, 21.6-um M8 and M9 mesh, routed     2.55%   2.89%   run 020, sign-off run, at the wheel SRAMs,
                                                        with no lane current drawn
top, committed grid                     1.30%   3.57%   run 031, placed top with each lane's 59 mW at
                                                        its pins, project's script (estimate)
top, committed grid, notch on the       1.47%   1.60%   run 038, global route, lanes of run 037 at
row grid                                                their pins, project's script (estimate)
lane 037 inside the top of run 038      0.68%   0.69%   run 038, project's script (estimate)
top, committed grid, routed             1.13%   1.45%   run 051, sign-off run on the ECO stage's top,
                                                        each lane at 41.07 mW (run 049 on a patched
                                                        copy of run 047: the same) (estimate)
======================================  ======  ======  ============================================

The 3.57% VSS of run 031 lay on the last row under the notch's south edge,
which then ran on to 144.72 um off the row grid, under the AXI pins whose M5
cut the straps short. Without cells in that row the same database read
1.53% VSS (1.60% VDD and 1.89% VSS at 0.63 V, estimate). The core's notch
edge is now rounded down to the row grid. Run 038, the first top built
with it and with the committed grid, reads 1.47% VDD and 1.60% VSS at
0.7 V (1.81% and 1.97% at 0.63 V) in the project's script at global
route. No routed top or sign-off run has measured it yet.

The memories take 104 mW (24 macros at 3, 5 and 9 mW), the figures that
both IR analyses assume. The sign-off run of lane 037 reports 41.1 mW for a
lane, and that of top 020 reports 83.6 mW for the top with its lanes
drawing none (estimates, typical-only SRAM models). The block's power on
the sustained workload has not yet been measured.

Scan and test mode
------------------

===========  =====  ======  ==========================================================
Port         Dir    Width   Use
===========  =====  ======  ==========================================================
scan_en      in     1       shift enable, which also opens every clock gate
test_mode    in     1       takes the reset synchronizers out of the path
scan_in      in     20      chain inputs, bits 15:0 into the lanes
scan_out     out    20      chain outputs, defined only while ``scan_en`` is high
===========  =====  ======  ==========================================================

In shift mode both clocks run at 10 ns and both enables are high, so the
resets reach the logic straight from their pins. In functional mode both
are held low.

==========  ========  ==========================================  ================================
Chains      Clock     Contents                                    Flops a chain
==========  ========  ==========================================  ================================
0 to 15     core_clk  the lanes, four chains a lane, lane k on    2,612 or 2,613 (10,449 a lane,
                      bits 4k to 4k + 3                           runs 034 and 037)
16 to 18    core_clk  the top's core-domain flops                 6,047, 6,047 and 6,048 (run 038,
                                                                  placement)
19          apb_clk   the APB block                               820 (run 038, placement)
==========  ========  ==========================================  ================================

The stitch cuts each clock's flops into equal chains, and the reorder after
the tree keeps every chain's flops. The lane's 10,449 flops therefore give
three chains of 2,612 and one of 2,613. The longest chain is the top's
6,048 flops of run 038's placement, so a full load takes about 60.5 us at
the 10-ns shift clock, until the routed top gives the final count. The last flush at the top ran on the routed netlists of top 020
with lane 018 (130-um lanes), where all 20 chains passed with 60,734 scan
flops in all.

Every chain inverts at each flop, because ASAP7's SDFH has only a QN
output, so a chain's parity is its length modulo 2. The flow writes each
level's chain report (chain, clock, length, inversion, first and last flop)
beside its database. The hand-off set does not include it.

Hand-off views
--------------

``make handoff`` builds the views of both levels into ``build/handoff``
from their final databases (``11_final``). It stops if the lane's views come
from another stage. It then compares the top's slow Liberty view with the
top's own timing on its final database, on the setup and clock-to-output
arcs of the worst input and output of ``ing_``, ``axi_``, ``cpl_`` and
``apb_``, within 1 ps or 0.5%. ``make signoff`` ends with the same target.

=========  ==========================================  ====================================================
View       Files                                       Content
=========  ==========================================  ====================================================
GDS        ``rxp_top.gds``, ``rxp_lane.gds``           layout streamed from the final DEF. The top
                                                       contains the lane's layout. The SRAMs (fakeram) are
                                                       abstracts without layout.
LEF        ``rxp_top.lef``, ``rxp_lane.lef``           abstracts from the slow session. Every layer is
                                                       obstructed over the outline except a spacing around
                                                       each pin, and the top's notch is cut out of every
                                                       obstruction.
Liberty    ``rxp_top_slow.lib``, ``_typical``,         one session a corner: slow (SS, 0.63 V, 100 C),
           ``_fast``, and the same for the lane        typical (TT, 0.7 V, 25 C), fast (FF, 0.77 V, 0 C).
                                                       The top is timed on the lane's view of the same
                                                       corner. The fast views carry the earliest
                                                       clock-to-output arrivals, for hold.
netlist    ``rxp_top.v``, ``rxp_top_pg.v``, and the    final netlists with scan, without and with supply
           same for the lane                           pins
SPEF       ``rxp_top.spef``, ``rxp_lane.spef``         parasitics of the final extraction. The kit has one
                                                       RC model, so the same file serves both corners.
SDC        ``rxp_top.func.sdc``,                       the files that the sign-off configuration reads for
           ``rxp_top.shift.sdc`` and the same for the  each mode, copied unchanged
           lane
=========  ==========================================  ====================================================

``README.txt`` describes the set and ``MANIFEST.txt`` gives the size and
SHA-256 of every file in it.

* Every Liberty view begins with a line that marks it as an estimate,
  because the SRAM models exist only at the typical corner.
* The views are written from the functional constraints without driving
  cells, so their arcs count no driver at the inputs.
* The lane's setup and hold constraints at its inputs are single values,
  not tables of input slew, so each of its input pins carries a
  ``max_transition``: 320 ps, the standard cells' limit, less the slew
  that the lane's own wire adds on the way to its loads (270 to 319 ps at
  the lane of run 044), and the top's repairs hold each lane pin to it.
  The views of run 044 as built had no such limit; on the routed top of
  run 047, 300 of the 2,448 lane input pins saw more than 320 ps (up to 1.0
  ns), and flat timing read lane 2's input hold cell 286 ps slower than the
  views did (run 049). The limit stands in the views from 40e998b, and no
  top has been built on them yet.
* The SDC files source the sign-off command's ``sdc.tcl`` for the mean
  clock arrival that the budgets count from, so they read only where that
  command is installed. They set propagated clocks only when
  ``::clock_tree_built`` is 1.

No view is committed, because the repository keeps no GDS, netlist or
SPEF. The lane's final databases of runs 034 and 037 passed sign-off. The top has no
final database on the 126.36-um lanes, so no hand-off set of the final pair
has been built, and the pair is not signed off.

Known limits
------------

* The block is not signed off. The top's ECO stage database (run 050) on
  lane 044, taken to final files by hand, fails sign-off (run 051) on
  slack (-242.1 ps setup on 30 endpoints through a repeater of the ECO's
  slew repair, -23.1 ps output setup into ``axi_awaddr``), electrical (52
  slew and 7 capacitance pins, the latter all repeaters of that repair)
  and record. grid, ir (1.13% VDD, 1.45% VSS), drc, clocks (port skew
  27.9 ps), lvs, levels and hold at every corner pass. ``make`` does not
  yet reach the top's final files (the flow's ECO stage after the top's
  own was stopped in run 050).
* Every timing figure and every Liberty view rests on the typical-only SRAM
  models, and the top's figures before routing also rest on the lanes'
  abstract views, so they are estimates.
* The slow Liberty views keep the latest clock-to-output arrival. Hold at
  the slow corner on the views is therefore optimistic, and flat timing of
  the routed pair remains the check for it.
* The top's IR drop on the committed grid rests on the typical-only SRAM
  models and is an estimate (run 051).
* The top's stations stand outside their bus-plan regions (89 misses on
  run 051's routed top), and L2's bus over L3 on M7 is not built. Both
  affect only the block's own timing.
* Flat timing of top 050 with lane 044 reads -299.4 ps setup at the slow
  corner (lane 2's inputs, whose slew the views as built did not limit)
  and -14.8 ps hold at the slow corner, -2.4 ps at the fast; shift
  passes. The scan flush (20 chains, 60,758 flops) and the latency run (9
  and 12 cycles) pass on its netlists (run 051).
* Still to come with a signed-off top are the insertion delay by port
  group, the top's supply pins in its LEF, the block's power on the
  sustained workload and release 1.0.

Every known miss stands in ``signoff/pending`` with its figure.
