Mallorca-RXP bus plan
=====================

Every bus of the top runs between the four lanes, the parser at the south
end of the spine, the merge and completion units at the inner corner, and
the wheel, its walkers and the APB block at the north end. This note gives
each bus its width, stations, layers and path, the pin groups at both
levels, and the tracks at every cut of the spine. Positions are those of
the outline set at RTL freeze (top 323.80 x 505 um, lanes 126.36 x 125 um)
in the Mallorca-RXP plan, section "Floorplan and partitions". The
bus-plan check holds the top and the placed lane to this plan (see
"Bus-plan check"), beside the CI floorplan check of pin sides.

Buses
-----

Widths are from the port tables of the Mallorca-RXP interface. A lane bus
is counted once per lane. Every lane bus leaves its lane on M4 and M6 and
runs north or south in the spine on M5 and M7.

=======================  ================  ============================  =======================================
Bus                      Width (bits)      Stations                      Path
=======================  ================  ============================  =======================================
``ing_`` pins to parser  578 (577 in,      none, the parser registers    pins on M5 and M7, straight into
                         ``ing_ready``)    at the pins                   the parser above them
ingress broadcast        534 shared and    one at each lane's end        north up the spine from the parser
                         one valid a lane
``frag_`` returns        4 a lane          return registers at the       credit south to the parser, drop
                                           lane's end                    pulses north to the counters
``ctl_``                 69 a lane, and    control register at the       south down the spine from the north
                         3 returns         wheel, one at the lane's end  end, returns north
``out_``                 596 a lane        the two-entry skid buffer at  L0, L1 and L3 along the spine to the
                                           the lane's end                merge, L2 around L3 in the spine
``whl_``                 18 a lane         one at the lane's end         north up the spine to the lane's
                                                                         wheel sequencer
AXI                      666 (659 out,     AW and W registers, B input   merge to the ``axi_`` band and its
                         7 in)             register                      pins on the notch's south edge
completion               290 (289 out,     ``cpl_`` register             completion unit to the pins on the
                         ``cpl_ready``)                                  notch's west edge
APB                      81 (47 in,        APB block registers           west-edge pins at the north end to
                         34 out)                                         the APB block beside them
scan                     40 and            none                          south-edge pins beside ``ing_``,
                         ``scan_en``,                                    8 bits a lane up the spine, chain
                         ``test_mode``                                   18 on the west edge with APB
clock and reset          ``core_clk``,     reset synchronizers           ``core_clk`` and ``core_rst_n`` from
                         ``core_rst_n``,                                 the south edge, ``apb_clk`` and
                         ``apb_clk``,                                    ``apb_rst_n`` from the west edge
                         ``apb_rst_n``
=======================  ================  ============================  =======================================

The ingress broadcast is one set of 534 wires (payload 512, message index
8, fragment index 8, generation 6) that passes every lane-end station, with
a separate valid for each lane. A lane's ``frag_`` inputs are its station's
outputs.

L2's ``out_`` bus goes around L3 in the spine, because the repeater rows
that would carry half of it over L3 on M7 are not built (see "L2
feedthrough"). The spine therefore carries two lanes' ``out_`` buses at
cut A.

Stations
--------

Every lane has the same stations at the same distance from its pins, so
the four lanes have equal latency and one latency run covers them all. A
station is a register stage with no back-pressure of its own
(``rxp_station``), except on ``out_``, where the station is the two-entry
skid buffer ``rxp_out_skid``.

==========================  ===========  ============================================
Station, per lane           Flops        Where
==========================  ===========  ============================================
``u_frag_station``          535          lane end, beside the ``frag_`` pins
``u_ctl_station``           69           lane end, beside the ``ctl_`` pins
``u_ctl_mux`` control       69           at the wheel, in the north band
register (``ctl_*``)
``u_out_station``           1,195        lane end, beside the ``out_`` pins: two
                                         entries of 594 bits, pointers, count,
                                         ``out_ready_q`` and the head's record and
                                         closing flags
``u_whl_station``           18           lane end, beside the ``whl_`` pins
return registers            7            lane end: the credit return registers of
                                         the parser and of the control mux, the
                                         drop, drop code and reject registers of the
                                         counters, and the accept register of the
                                         core registers
==========================  ===========  ============================================

The registers that capture a lane's returns belong to the parser, the
control mux, the counters and the core registers, but are planned beside
the lane. The core registers' copy of ``ctl_reject`` is merged by synthesis
with the counters' reject register, which has the same input. No flow step
places or fences the stations today. Global placement puts them where
timing pulls them, and on run 031 L2's ``frag_`` and ``out_`` stations,
the ``whl_`` stations of L0, L1 and L3 and the control registers of L0,
L1 and L3 stand far from their places (see "Results on run 031").

Holding the stations in their regions was tried in the place stage (top
run 036). OpenROAD's global placer keeps every other cell out of a
region, whatever its type, and the regions overlap across most of the
spine, so the stations were placed into their regions after a
wirelength-only pass and held fixed for the timing-driven one. Every
station then stood inside its region, but placed setup fell from -55.4
to -151.9 ps (TNS -809.5 to -90,066 ps, 1,141 endpoints), almost all on
L2's ``out_`` skid into the merge unit's write entries, which then runs
140 to 280 um through the merge's arbitration and select tree. The
change was not kept. Holding L2's ``out_`` station at its lane needs a
register stage between that skid and the merge, or a station region that
reaches toward the merge unit, and the bus plan keeps the miss until one
of them is decided.

Each station register stands within 40 um of its lane's pin group, in x
and in y. This is the stub of the lane port budget in the Mallorca-RXP
plan, section "Port budgets": the station's clock to output, one repeater
and up to 40 um of M4 or M6 to the pin. A rectangle is a coarse form of
that rule, since a register in its corner is 40 um from the group in both
directions.

The ``out_`` station takes a request whenever ``out_valid`` and
``out_ready`` are both high, and ``out_ready`` comes from the skid's own
register, so with the skid at the lane end every lane input is launched
beside the lane. The long run of ``out_`` is from the skid's head mux to
the merge's write entries and completion queues, with ``pop`` returning
from the merge in the same cycle. L2's ``out_`` pins stand at y 325 to 386
and the merge's write entries in the inner corner at y 105 to 185, so for
L2 that run is about 140 to 280 um each way.

The long runs are register to register. The longest are the broadcast from
the parser to L2's station (about 280 um), ``ctl_`` from the control
register at the wheel to L0's station (about 280 um), ``whl_`` from L0's
station to the wheel (about 300 um) and ``out_`` from L2's skid to the
merge.

The stations and skid buffers were planned at about 2,370 flops a lane.
The synthesis of run 020 has 7,144 for the four lanes, 1,786 a lane
(``frag_`` 535, ``ctl_`` 69, ``whl_`` 18, and 1,164 in the ``out_`` station
with its two-entry skid). They are part of the top's planned size of about
70,000 cells in the Mallorca-RXP plan, section "Cells and lane area".

The credit loops include the stations and the return registers. A
fragment's credit is spent when the parser sends the beat, and comes back
through ``u_frag_station``, the lane's buffer, ``frag_credit`` and the
parser's return register. The loop is at most six edges, within
``FRAG_CREDITS`` (6), so a lane still takes one fragment a cycle. The
control loop is as long, so ``CTL_CREDITS`` (4) lets about two cycles in
three carry a control operation on one lane. That bounds only the speed of
a walk over a row with many set bits.

The synchronized core reset is a plain buffered net from the synchronizer
to the lanes and the top units, timed as a normal path. A station on it
would move the release edges given in the Mallorca-RXP interface, section
"Resets", so none is planned.

Lane pin groups
---------------

All 1,236 lane ports stand on the lane's spine-facing edge (east in the
lane's own frame), on M4 and M6 alternately at every second track. The
technology LEF gives M4 a pitch of 48 nm and M6 a pitch of 64 nm, both
horizontal, so a pin takes 96 nm of edge on M4 and 128 nm on M6.

==============================  ============================================
Edge of 125 um                  Places
==============================  ============================================
M4, every second track          125 / 0.096 = 1,302
M6, every second track          125 / 0.128 = 976
both                            2,278, or 18.2 per um
==============================  ============================================

The groups follow one another from the lane's south end in the order
below, and the pins are spread evenly over the whole edge, so a group's
span is in proportion to its port count. The 1,236 pins then take every
1.8th place, about one pin every 0.1 um. The broadcast arrives from the
south, ``ctl_`` and ``whl_`` run to the north end, and ``out_`` lies
between, because the merge is north of L0 and L1 but south of L3 and L2.
Within a group, ports are in name order and bus bits in index order.

==========================  =====  ============================
Group                       Ports  Span from the south end (um)
==========================  =====  ============================
``frag_``                   539    0 to 54.5
``out_``                    596    54.5 to 114.8
clock, reset and scan       11     114.8 to 115.9
``ctl_``                    72     115.9 to 123.2
``whl_``                    18     123.2 to 125
total                       1,236
==========================  =====  ============================

Packed at every second track the groups would need 68 um of edge. The
spread leaves the other 46% of the places free, which eases the top's
access to the pins and leaves room for a change of the port list or of the
lane's aspect.

Top pin groups
--------------

Pins on a horizontal edge use the vertical layers M5 (48 nm) and M7
(64 nm), and pins on a vertical edge the horizontal layers M4 and M6, in
both cases at every second track, 18.2 places per um. The pin step spreads
each group over its whole segment of the top's configuration
(``PIN_SEGMENTS``). The placed spans are those of run 031.

=======================================  =====  =======================================  =====================
Group                                    Ports  Segment                                  Placed span (um)
=======================================  =====  =======================================  =====================
``ing_``                                 578    south edge of the spine, x 126.36 to     x 127.4 to 190.7
                                                196.36, under the parser
``core_clk``, ``core_rst_n``,            42     the same segment, after ``ing_``         x 190.8 to 195.3
``scan_en``, ``test_mode``, and every
scan port but chain 18's
``axi_``                                 666    notch's south edge (y 145), x 196.36     x 197.4 to 322.6
                                                to 323.80, handshakes by the corner
``cpl_``                                 290    notch's west edge (x 196.36), y 145 to   y 146.0 to 203.8
                                                205, handshakes by the corner
``apb_``, ``apb_clk``, ``apb_rst_n``,    85     west edge, y 395 to 419                  y 396.0 to 417.8
``scan_in[18]``, ``scan_out[18]``
=======================================  =====  =======================================  =====================

The west edge below y 395 belongs to the lanes, whose M4 and M6 the top
cannot use, so no top pin stands there.

Cut table
---------

A spine cut is a horizontal line across the spine (x 126.36 to 196.36,
70 um wide). Cut A is at L3's south edge (y 135.744), cut B at L3's north
edge (y 260.744) and cut C at L2's north edge (y 395.912). The merge and
completion units lie south of cut A, the wheel, its walkers, the control
muxes, the APB block and the counters north of cut C. A channel cut is a
vertical line at the spine's west edge (x 126.36) across a channel
between stacked lanes. No bus is planned through the channels while the
L2 feedthrough is not built.

Signals planned across each spine cut, with all of L2's ``out_`` in the
spine and the lane scan ports on the south edge:

=================================================  =====  =====  =====
Signals                                            A      B      C
=================================================  =====  =====  =====
ingress broadcast to the lanes north of the cut    536    535    0
``frag_credit`` of those lanes                     2      1      0
``frag_drop`` and code to the counters (3 a lane)  6      9      12
``out_`` of L3                                     596    0      0
``out_`` of L2                                     596    596    0
``ctl_`` and its returns (72 a lane)               144    216    288
``whl_`` (18 a lane)                               36     54     72
record and write-error pulses to the counters      3      3      3
lane scan (8 a lane), ``scan_en``, ``test_mode``   18     10     2
top chains 16 to 18, in and out                    6      6      6
``core_clk``, core reset, core reset to APB        3      3      3
total                                              1,946  1,433  386
=================================================  =====  =====  =====

The open tracks are those of the top's track grid across the cut, less
the tracks that the supply straps cover (M5 pairs of 0.12 um at 5.4 um,
M7 pairs of 0.544 um at 10.8 um, as ``PDN_STRAP_PITCH`` and
``PDN_M7_PITCH`` set them). The bus-plan check counts them on the
database, so they are exact for run 031's grid. The used tracks are the
global router's wires across the cut and are estimates.

=====  =====  ===============  ================  ====================  ===============
Cut    Layer  Tracks (open)    Used, run 031     Free, run 031         Bus wires,
                               global route      global route          run 031
=====  =====  ===============  ================  ====================  ===============
A      M3     1,945 (1,945)    1,332 (68.5%)     613                   535
A      M5     1,458 (1,368)    912 (66.7%)       456                   387
A      M7     1,093 (973)      436 (44.8%)       537                   289
B      M3     1,945 (1,944)    1,182 (60.8%)     762                   593
B      M5     1,458 (1,367)    610 (44.6%)       757                   499
B      M7     1,093 (977)      316 (32.3%)       661                   299
C      M3     1,945 (1,944)    424 (21.8%)       1,520                 126
C      M5     1,458 (1,367)    109 (8.0%)        1,258                 50
C      M7     1,093 (977)      28 (2.9%)         949                   18
L0-L3  M2     264 (233)        91 (39.1%)        142                   0
L0-L3  M4     212 (212)        87 (41.0%)        125                   0
L0-L3  M6     159 (147)        41 (27.9%)        106                   0
L3-L2  M2     263 (233)        117 (50.2%)       116                   0
L3-L2  M4     212 (212)        74 (34.9%)        138                   0
L3-L2  M6     159 (147)        21 (14.3%)        126                   0
=====  =====  ===============  ================  ====================  ===============

=====  =======  ======================  ======================  ============================
Cut    Planned  Of open M5 and M7       Of open M3, M5 and M7   M5 and M7 used, run 031
       signals                                                  global route
=====  =======  ======================  ======================  ============================
A      1,946    83.1% of 2,341          45.4% of 4,286          1,348, 57.6%
B      1,433    61.1% of 2,344          33.4% of 4,288          926, 39.5%
C      386      16.5% of 2,344          9.0% of 4,288           137, 5.8%
=====  =======  ======================  ======================  ============================

We aim to hold every cut below 70% of the open M5 and M7 tracks, so that
the long buses need no M3, which stays for the stations and the spine's
own logic. The spine width of 70 um was set at RTL freeze on that aim with
half of L2's ``out_`` over L3, when cut A held 1,660 signals (69.5 um at
34.1 tracks per um). With the 596-bit ``out_`` bus that layout holds 1,690
signals at cut A and would need 70.8 um. With the whole bus in the spine
cut A plans 1,946 signals, 83.1% of the 2,341 open tracks of the built
grid, so the plan misses its own aim at cut A by count. Holding 70% would
take a spine of 1,946 / (0.7 x 33.4) = 83 um. The global router of run 031
kept M5 and M7 at 57.6% there by routing 1,332 wires on M3, and 535 of the
1,211 bus wires that the check finds at cut A are on M3. These use figures are estimates from global
route.

The "bus wires" column counts the router's wires at the cut that the check
attributes to the lane buses planned across it (see "Bus-plan check").
They fall short of the planned counts mainly where a register stands far
from its place, because the bus then crosses the cut inside logic more
than three gates from a station register, which the check does not
attribute.

L2 feedthrough
--------------

The feedthrough is the option that takes ``out_data[511:256]`` of L2 (256
bits, southbound) over L3 on M7 and leaves the other 340 bits of L2's
``out_`` in the spine. It is not built, so the plan above keeps all 596
bits in the spine. Its path would be as follows.

#. From L2's pins the 256 bits run south in the spine to the channel
   between L3 and L2 (y 260.7 to 270.9 as built).
#. In that channel they turn west on M2, M4 and M6 to a row of 256
   repeaters at x 90 to 128.
#. From the repeaters they run straight south on M7 over L3, to a second
   row of 256 repeaters in the channel between L0 and L3 (y 125.6 to
   135.7).
#. From there they turn east into L2's ``out_`` station, which the placer
   then puts beside the merge unit.

The place stage fixes the repeater rows before global placement when the
environment sets ``L2_FEEDTHROUGH`` to 1, one repeater a bit in each
channel, in four rows of 64 in the middle of the channel. By default the
rows are not built, because the flow's global router cannot use M7 over a
lane (see "Global route check" below), and the whole bus then stays in
the spine. The path is about 310 um, lane pin to
station, and is timed against the lane's ``out_`` budget of 30% of the
period (283 ps), which was set for a stub of 40 um.

==================================================  =====================================
Resource                                            Tracks
==================================================  =====================================
M7 over L3, x 90 to 128 (38 um)                     594, 534 free
M7 used at every second track                       512, for 256 bits
M7 straps over L3                                   pairs every 10.8 um, three in x 90
                                                    to 128
M4 in a 10.17-um channel                            212
M6 in a 10.17-um channel                            159, 147 after one supply pair
M2 in a 10.17-um channel                            263, 233 clear of the rails
M4 and M6 across the channel, for the turn          359, of which 256 used (71%)
M2, M4 and M6 across the channel                    592, of which 256 used (43%)
==================================================  =====================================

The channels are where the feedthrough is tightest. A channel of the
built floorplan (``LANE_CHANNEL`` of 10 um, 10.17 um on the lane grid)
offers 359 free M4 and M6 tracks and 592 with M2, so a turn of all 596
bits of L2's ``out_`` could not pass it on M4 and M6 and would fill it
with M2, and the rest of the bus stays in the spine. The top's M7 straps
over each lane feed the lane's M6 supply pins. Three pairs of them stand
in the feedthrough strip, which leaves 22 tracks beyond the 512 needed.

The strip of x 90 to 128 was laid out over a lane 130 um wide. L3 now ends
at x 126.36, so the strip's last 1.64 um lie over the spine, and the
feedthrough script must move the strip west before the rows are built
again.

Global route check
~~~~~~~~~~~~~~~~~~

We global-routed the placed top with the flow's router settings (M2 to
M7, 25% derating on every layer, 30 congestion iterations), once as placed
without repeaters and once with the two repeater rows. These runs were
made with lanes 130 um wide, before the outline was set at RTL freeze.
Clocks were ideal, because no tree had been built, so the runs check
routing resources only. Both start from the same netlist and the same lane
views (the lane at placement). A cut's signals are the router's wires that
cross it, so they include the spine's own local wiring, and its capacity is
the free tracks after the derating.

=====================================================  ===============  ===============
Figure                                                 Without rows     With rows
=====================================================  ===============  ===============
overflow, all layers (M2, M3, M4, M5, M6, M7)          0                3,541 (1,254,
                                                                        1,362, 701, 50,
                                                                        171, 3)
cut A, signals (of derated capacity)                   2,250 (70%)      2,485 (77%)
cut B                                                  1,989 (62%)      1,851 (58%)
cut C                                                  532 (17%)        496 (15%)
channel above L3 at x 128, M2, M4 and M6               93 (21%)         443 (100%)
channel below L3 at x 128                              94 (21%)         417 (94%)
M7 over L3 at mid-height, x 90 to 128                  0                0
L2 ``out_`` path wires at cut B (at cut A)             593 (75)         532 (347)
=====================================================  ===============  ===============

Without the rows the router kept every wire of L2's ``out_`` bus in the
spine, 593 of them at cut B, and routed the whole top without overflow.
Cut A then carries 2,250 signals, 70% of its derated tracks. M5 is at 85%
there and M3 at 73%, so the long buses do use M3, against the aim of the
cut table. The spine is wide enough for the router with all of L2's bus in
it, but with little margin at cut A.

With the rows no wire crossed L3 either. OpenROAD's global router blocks
M7 over every lane. We take this to be its rule that closes a single free
layer between blocked ones, since M7 is the top routing layer and the
lane obstructs M6 below it. The routing resources show the blockage: M7 has 1,336,216 before derating with M7 as
the top layer, and 1,990,961 when M8 is added at zero capacity. The wires
from the upper repeaters therefore went east through the channel and down
the spine, and both channels and cut A overflowed. The flow's router can
not build the feedthrough as set up today.

A third run with the rows added M8 as a routing layer at zero capacity,
so that M7 over the lanes was open. Only 65 wires then crossed L3 at its
mid-height (20 of them in x 90 to 128), the channels stayed at 93% and
88% of their derated tracks at x 128, and 284 edges still overflowed,
mostly on M6 (215) in the channels. The feedthrough therefore does not
relieve the spine in this flow, and we keep all of L2's ``out_`` bus in
the spine until a router setup is found that takes the rows over L3.

The top's grid now runs M7 over every lane at about 5.2 um to carry the
lanes' current to their M6 supply pins (plan, section "IR drop"). Over L3
that takes about 7 strap pairs in x 90 to 128 um instead of 3, which
leaves an estimated 450 free M7 tracks there against the 512 that the
feedthrough needs. Building the feedthrough would need the lane straps
moved clear of its strip.

The repeaters sit on the lane side of L2's ``out_`` station, which the
placer then moves beside the merge unit. At placement, with the slow
corner and placement parasitics, the 310 um from the lane pin to the
station take 244 ps (a buffer of the placement repair, both repeaters and
the wire), and with setup (34 ps) and uncertainty (28 ps) that is 23 ps
more than the lane's 283 ps. The lane view (from the placed lane) gives
the lane's own clock to output as -1,324 ps, so the top's slack on these
paths says nothing. These are estimates.

Figures come from the run folders ``build/h_case3/grt_base`` (without
rows), ``build/h_case3/grt_ft`` (with rows) and ``build/h_case3/grt_ft_m8``
(with rows, M8 at zero capacity), each with its ``report.txt`` and a text
congestion map (``heatmap.txt``). Detailed routing was not run.

Plan file
---------

The bus-plan check reads this plan from ``tests/floorplan/bus_plan.toml``.
Each top bus there has its stations (register name patterns with a
region), its layers at the spine cuts, the cuts it passes and its ends,
the registers and lane at which its wires may end. The lane buses are
given per lane, because each lane passes different cuts.

The lane positions come from the macro stage of the top. The lanes stack
from the core's south edge (y 0.54) on the 0.192-um lane grid with
``LANE_CHANNEL`` (10 um) between them, so L0 and L1 stand at y 0.576, L3 at
135.744 and L2 at 270.912. The pin edge of L0, L3 and L2 is x 126.36
(``LANE_WIDTH``), and L1, mirrored at x 196.36 (``LEG_WIDTH``), faces west
from there. A station region runs 40 um into the spine from the pin edge
and 40 um beyond both ends of the pin group (see "Lane pin groups"), and
stops at the die's south edge.

======  ==================  ==================  ==================  ==================
Lane    ``frag_`` y         ``out_`` y          ``ctl_`` y          ``whl_`` y
======  ==================  ==================  ==================  ==================
L0, L1  0 to 95.076         15.076 to 155.376   76.476 to 163.776   83.776 to 165.576
L3      95.744 to 230.244   150.244 to 290.544  211.644 to 298.944  218.944 to 300.744
L2      230.912 to 365.412  285.412 to 425.712  346.812 to 434.112  354.112 to 435.912
======  ==================  ==================  ==================  ==================

The regions of L0, L3 and L2 span x 126.36 to 166.36, and those of L1 x
156.36 to 196.36. A lane's return registers share the region of the pin
group they capture (``frag_`` or ``ctl_``).

======================================  ==================  ==================  ======================================
Registers                               x                   y                   Source
======================================  ==================  ==================  ======================================
parser pin register (``ing_``)          126.36 to 196.36    0 to 40             ``ing_`` segment, 40 um into the core
AW and W registers, B input register    156.36 to 323.80    105 to 185          ``axi_`` segment grown by 40 um
``cpl_`` register                       156.36 to 236.36    105 to 245          ``cpl_`` segment grown by 40 um
control registers, APB port registers   0 to 196.36         395.912 to 505      the north band above L2
======================================  ==================  ==================  ======================================

The host ports take the lanes' 40 um as their short wire from the pin,
since their budgets (40% and 45% of the period) leave about as much as the
lanes' 30%. L1 and the notch hold no cells, so the AXI and completion
regions leave the ``axi_`` band and the corner of the spine. The APB block
runs at 10 ns and has no such limit, so its registers and the control
registers at the wheel need only stand in the north band, where the plan
puts the wheel, its walkers and the APB block.

Cut positions are the lane edges above, and the spine runs from x 126.36 to
196.36 (``SPINE_WIDTH`` 70 um). A spine cut counts M3, M5 and M7, and a
channel cut M2, M4 and M6. M1 is below the top's lowest routing layer.
The 70% limit on open M5 and M7 tracks is the aim of "Cut table". The plan
has no feedthrough, as ``L2_FEEDTHROUGH`` is 0 in the top's configuration.

Lane side
~~~~~~~~~

The plan file's ``[lane]`` section holds the lane in its own frame (R0,
126.36 x 125 um, pin edge east at x 126.36). Every pin group must stand on
the east edge, on M4 and M6, with the port count of the plan's lane port
table (Mallorca-RXP plan, section "Lane pin edge") and within the span of
"Lane pin groups" above. The pin step spreads the pins over the slots from
1 um to 124 um, not over the whole edge, so a group boundary lies up to
1 um from its place in the table. The M6 straps take about 7 of the 98
places in every 5.4 um, which shifts a pin by up to about 0.4 um more. A
pin may therefore stand up to 1.5 um outside its group's span.

A lane port register is a register or clock gate that a lane input reaches
through logic alone, or that drives a lane output through logic alone.
Clock and scan-enable pins are not followed. ``core_clk`` and ``scan_en``
have no port registers, because the clock is not a port path and
``scan_en`` is held constant by case analysis in both modes. On the placed
lane the port registers are the fragment and control buffer entries, the
staging entries behind ``out_``, the credit, drop, accept, reject and wheel
request registers, the registers that ``out_ready`` and the reset reach,
and the ends of the scan chains.

The plan gives the lane 70% of the period on every bus port (660 ps) and
50% on its reset and scan data (472 ps), in the Mallorca-RXP plan, section
"Port budgets", but no distance from the pin edge. Its only wire figure is
the stub of that section, one repeater and 40 um of M4 or M6 in about
50 ps, which is 1.25 ps/um with the repeater counted in. A lane port path
also holds these cells and margins:

==========================================  ======  ==============================================
Item                                        ps      Source
==========================================  ======  ==============================================
register clock to output, or setup          75      plan, "Port budgets" (60 to 75 ps at SS)
hold delay cell at the input port           60      plan, "Input hold" (the least it must add)
port register skew from the mean arrival    47      plan, "Top clock tree" (sign-off limit)
setup uncertainty                           28      specification's target
total                                       210
==========================================  ======  ==============================================

Outputs have no hold cell, so the total is on the safe side for them. The
rest of the lane's share is wire, at 1.25 ps/um.

====================================  ===========  ===========  ==================
Ports                                 Lane share   Less 210 ps  Distance from edge
====================================  ===========  ===========  ==================
``frag_``, ``ctl_``, ``out_``,        660 ps       450 ps       360 um
``whl_``
``core_rst_n``, ``scan_in``,          472 ps       262 ps       209 um
``scan_out``
====================================  ===========  ===========  ==================

Both distances are longer than the lane is wide (126.36 um), so the budget
allows a port register anywhere in the lane, and this rule can only fail
on a register that is placed outside the lane or not placed at all. The
Mallorca-RXP plan, section "Input hold", puts the input entries beside the
pin edge, but as a placement aim and not a limit. The check therefore
shows the farthest register of every group and does not hold it to that
aim. The distance is taken straight from the edge. A wire from the reset
or scan pins to the lane's far corner would be longer than 209 um, and
that wire length is not measured.

Bus-plan check
--------------

``scripts/bus_plan/check_bus_plan.py`` runs under ``openroad -python`` and
reads a top database in one or more roles, and the placed lane in a role of
its own.

=========================  ========================  =================================================
Option                     Database                  Checks
=========================  ========================  =================================================
``--placed``               ``7_place.odb`` or later  stations
``--grt``                  ``9_grt.odb``             stations, bus layers at the cuts (shown, not
                                                     held), cut use from the global route guides
``--routed``               ``10_route.odb``,         stations, bus layers at the cuts from the routed
                           ``11_final.odb``          wires, cut use from the routed wires
``--lane``                 the lane's                lane pin groups, lane port registers
                           ``7_place.odb`` or later
=========================  ========================  =================================================

Every role first compares the design name and die size with the plan. The
top roles also fail if the database has feedthrough repeaters that the
plan does not.

* Stations. Every register that a station's patterns match must lie inside
  the station's region, and a pattern that matches no register is a miss.
* Bus layers. A bus wire is a net on a path of at most three gates between
  one of the bus's station registers and another station register, an end
  register or the lane. Buffers and inverters do not count as gates, and
  scan, scan-enable and clock pins are not followed. Every bus wire that
  crosses a cut that the bus passes must cross it on the bus's layers, and
  a cut that no wire of the bus crosses is a miss.
* Cut use. For each layer of a cut the check counts the tracks across the
  span, the tracks under supply straps and routing obstructions, and the
  nets whose guides or wires cross the line on that layer. A layer with more
  crossings than open tracks is a miss, and so is a spine cut whose M5 and
  M7 use passes 70% of their open tracks.
* Lane pin groups. Every port of a group must be placed on the lane's pin
  edge, on its layers and within the group's span, and the group must hold
  its planned number of ports. A port in no group is a miss.
* Lane port registers. Every port register of a group, found as in "Lane
  side", must be placed within the group's distance of the pin edge. A
  port pattern that matches no port, ports that reach no register and a
  port in no entry (other than ``core_clk`` and ``scan_en``) are misses.

The check prints one table per part, a ``MISS`` on each failing line and a
last line ``BUS PLAN PASS`` or ``BUS PLAN FAIL`` with the count of misses,
and exits nonzero on any miss. A missing database, a database without
guides or wires for its role, a plan without one of its sections and a
call without a database all fail. Reading the top and checking it takes
about 2 s placed and 17 s at global route, and the placed lane about 1 s.

CI places only the lane, so it runs the lane role on
``build/flow/rxp_lane/7_place.odb`` after the lane's floorplan check.
``make bus-plan`` runs the top roles on the routed top with the cut use of
its global route, outside CI.

``tests/floorplan/test_bus_plan.py`` builds a small top and a small lane
from the plan file (``tests/floorplan/make_bus_plan_db.py``). The top has
every station at its region's centre and one M5 wire for each bus and cut.
The lane has every port of the lane port table in the middle of its
group's span, alternately on M4 and M6, each with a buffer and a register
16 um inside the edge, and one more register 110 um inside that only the
reset reaches. Both pass in all their roles. Eight damaged copies must
each fail with exactly one miss:

* a register of L2's ``out_`` station 50 um south of its region,
* L3's ``whl_`` station renamed so that its pattern matches nothing,
* a feedthrough repeater,
* one ``frag_`` wire of L0 rerouted on M3 across cut A,
* 1,900 guides that fill 75% of cut A's open M5 and M7,
* the lane's ``frag_data[0]`` pin moved to the north edge,
* the lane's ``ctl_valid`` pin moved onto M5,
* the register behind the lane's ``out_valid`` moved 400 um west of the
  pin edge, outside the lane.

A missing top or lane database, a plan without its cuts or without its
lane section, a lane port pattern that matches nothing and a call without
a database must fail too. The test takes about 10 s.

Results on lane run 030
-----------------------

Run 030 is the current lane placement on the 126.36-um outline with
8.64-um macro channels (``build/flow_ch8.64/rxp_lane/7_place.odb``). The
lane role passes with no miss, and reading and checking the lane takes
under 1 s. Run 030 has the lane's earlier 1,221 ports, without
``out_closing`` and ``out_result``, and was checked against the spans of
that port list, shown below. No lane with the 1,236 ports has been placed
yet.

=======================  =====  ==================  ==================  ======
Pin group                Ports  Placed span (um)    Planned span (um)   Result
=======================  =====  ==================  ==================  ======
``frag_``                539    1.0 to 55.4         0 to 55.2           ok
``out_``                 581    55.4 to 113.7       55.2 to 114.7       ok
clock, reset and scan    11     113.8 to 115.1      114.7 to 115.8      ok
``ctl_``                 72     115.2 to 122.3      115.8 to 123.2      ok
``whl_``                 18     122.3 to 123.9      123.2 to 125        ok
=======================  =====  ==================  ==================  ======

Every pin is on the east edge, on M4 or M6. The group boundaries lie up to
0.9 um from the planned ones, north of them in the south half of the edge
and south of them in the north half, as the pin step's 1-um end margins
predict.

=======================  =========  ===========  =============  ==========  ======
Port registers           Direction  Registers    Farthest (um)  Limit (um)  Result
=======================  =========  ===========  =============  ==========  ======
``frag_``                in         3,225        48.4           360         ok
``frag_``                out        4            35.6           360         ok
``ctl_``                 in         279          49.7           360         ok
``ctl_``                 out        3            57.7           360         ok
``out_ready``            in         8            43.8           360         ok
``out_``                 out        1,191        45.5           360         ok
``whl_``                 out        18           42.4           360         ok
``core_rst_n``           in         352          115.5          209         ok
``scan_in``              in         4            13.0           209         ok
``scan_out``             out        4            57.2           209         ok
=======================  =========  ===========  =============  ==========  ======

The registers include the clock gates of the buffer entries. Every bus
port register stands within 58 um of the pin edge, in the logic strip
east of the macro columns. The farthest is the context unit's
``write_pending`` register, which drives ``ctl_accept``. The reset reaches
the 256 armed flags of the message state, placed above the macros up to
115.5 um from the edge, which is inside its 209 um.

On the same run's tree database (``8_cts.odb``) the figures are the same
except at ``scan_out``, whose chains the restitch of the tree stage ends on
a register 103.5 um from the edge, still inside 209 um. No routed lane
database was checked.

Results on run 031
------------------

Run 031 is the current top, on the 126.36-um lanes, taken to global
route. The station figures are the same on its placed, tree and
global-routed databases. The check reports 29 misses. They were taken with
the station regions of the lane's earlier 1,221-port pin edge, which lie
up to 0.7 um from those above.

====================================  ==========  ==========  ==========  ==========
Registers outside their region        L0          L1          L3          L2
====================================  ==========  ==========  ==========  ==========
``u_frag_station`` (535)              0           62          70          420
``frag_`` return registers (4)        3           3           4           1
``u_ctl_station`` (69)                16          17          35          31
control register (69)                 69          69          69          31
``ctl_`` return registers (3)         3           3           3           2
``u_out_station`` (1,164)             32          19          130         920
``u_whl_station`` (18)                18          18          18          0
====================================  ==========  ==========  ==========  ==========

========================================  ==============  ============  ============
Host port registers                       Registers       Outside       Farthest (um)
========================================  ==============  ============  ============
parser pin register                       538             14            22.1
AW and W registers                        1,146           82            14.8
B input register                          5               3             67.7
``cpl_`` register                         565             0             0
APB port registers                        34              0             0
========================================  ==============  ============  ============

Global placement pulls the stations along their long wires. Most of L2's
``frag_`` station stands south of L2, toward the parser (420 of 535
registers outside, up to 156 um), most of L2's ``out_`` station toward the
merge (920 of 1,164, up to 166 um), the ``whl_`` stations of L0, L1 and L3
toward the wheel (up to 193 um), and the control registers of L0, L1 and
L3 beside their lanes instead of at the wheel (up to 279 um). Nothing in
the place stage holds them, so this is the expected result until a
placement constraint is added. The host port registers miss their regions
by at most 22 um, except the B input register (68 um).

At global route (estimates) no cut overflows, and the M5 and M7 use at cut A
is 57.6% of their open tracks. The bus wires do not keep to M5 and M7.

=========================  =============================  =============================  =============================
Bus wires on M3, run 031   A                              B                              C
global route
=========================  =============================  =============================  =============================
``frag_`` L3, L2           259 of 539, 178 of 544         45 of 101, 144 of 538           none cross
``ctl_`` L0, L1            25 of 74, 22 of 73             36 of 73, 32 of 73             29 of 70, 31 of 72
``ctl_`` L3, L2            not planned                    86 of 127, not planned         25 of 71, 55 of 101
``out_`` L3, L2            96 of 187, 126 of 217          not planned, 312 of 587        not planned
``whl_`` L0, L1            3 of 18, 6 of 18               14 of 18, 3 of 18              none cross
``whl_`` L3, L2            not planned                    6 of 17, not planned           none cross, 41 of 41
=========================  =============================  =============================  =============================

Results on run 020
------------------

Run 020 is the only routed top (``10_route.odb`` and ``11_final.odb``,
which give the same figures). It was built before the outline was set at
RTL freeze, on lanes 130 um wide, so its die is 331.08 x 505 um and its
spine runs from x 130 to 200. We check it against the current plan as it
stands, which gives 59 misses:

* the die size (one miss);
* 28 station lines, for the reasons seen on run 031 and because the
  current regions lie 3.64 um west of that spine, so 189 registers of L1's
  ``frag_`` station, placed against L1's edge at x 200, fall outside.
  Two of them are the AW and W registers and the ``cpl_`` register, whose
  entry patterns (``u_merge.g_entry*``, ``u_completion.g_pair*``) match
  nothing, because the merge and completion units of run 020 still had a
  port register and a spare entry instead of the two-entry pairs;
* 30 layer lines. Every bus but L1's ``frag_`` has wires on M3 at one of
  its cuts or more, for example 309 of L2's 590 ``out_`` wires at cut B
  and 215 of L3's 530 ``frag_`` wires at cut A. No ``frag_`` wire crosses
  cut C, because the counters stand south of it, and no wire of the
  ``whl_`` buses of L0 and L3 within three gates of their stations crosses
  it either.

The cut use of the routed wires has no miss. At cut A the wires use 57.6%
of M3, 63.0% of M5 and 45.6% of M7, and 55.8% of the open M5 and M7
tracks.

Routed top on the current outline
---------------------------------

No top on the 126.36-um lanes has been routed yet. The bus layers of
routed wires at cuts A, B and C, and the routed cut use, on the current
outline are therefore not measured. They are to be taken with
``make bus-plan`` on the first routed top.

=======================================  ===================================
Figure, current outline                  Value
=======================================  ===================================
bus wires off M5 and M7 at cuts A to C   placeholder, no routed top yet
routed use of M5 and M7 at cut A         placeholder, no routed top yet
=======================================  ===================================
