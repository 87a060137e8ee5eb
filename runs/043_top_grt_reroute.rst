Top: global route of run 042 again, with the hold repair's error caught
======================================================================

The global-route stage of run 042's top (tree stage on lane 041's views,
12 threads) ran again with 8084a40, which goes on from RSZ-3009 to the
project's delay cells at data pins. The stage ran three times in this
run; the first two stopped, and each stop changed the stage script.

First attempt (8084a40)
-----------------------

The setup repair gave the figures of run 042 (-42.3 ps before, -3.2 ps
after), and the hold repair stopped at once as before. The warning took
its place, and the delay cells at data pins went in::

   [INFO RSZ-0046] Found 1851 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -36.508 | -10439.012 | u_parser.bus_data[64]$_DFF_P_/D
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'input16596/Y'.
   [WARNING FLW-0141] hold repair stopped (RSZ-3009); delay cells at data pins take the rest
   Hold at data pins: 1968 delay cells, 1682 resized, worst hold -11.4 ps

518 data pins were left (FLW-0125), all of them ``u_parser.bus_data``
bits between -4.7 and +7.6 ps, behind a delay cell that would have
taken their setup margin. The incremental route after the repairs then
ended with congestion, and left nets to new delay cells without a
route (468 EST-0026 warnings, GRT-0304 on the same nets); the slew repair
that follows stopped on one of them::

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [WARNING EST-0026] Missing route to pin hold_pin_9_grt_422/A in net _000024_.
   Repairing 7 slew violations after the incremental route
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_077308_/Y' and net '_023546_' at grid (175845, 179265): found route to 1 pins, expected 2

Second attempt (453867f)
------------------------

The stage routed the whole design again when the incremental route
ended with GRT-0115 (13 min 27 s). That route left one edge over, on M4
in the pin row at the south edge, among the ingress data bits' input
delay cells and the parser's delay cells at data pins::

   Total          6750728       2022402           29.96%             1 /  0 /  1
   violation type: Horizontal congestion
           comment: capacity:17 usage:18 overflow:1
           bbox = (135.0900, 2.8500) - (135.6600, 3.4200) on Layer -
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 20%
   Repairing 27 slew violations after the incremental route
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The slew repair's incremental route stopped with GRT-0232 although it
was called with ``-allow_congestion``.

Cause of the hold cells
-----------------------

A query on the tree stage's database (placement parasitics) gives the
worst ingress hold path at the fast corner, ``ing_data[64]`` into
``u_parser.bus_data[64]``, at -26.3 ps. The input delay counts from the
clock at the register nearest the mean arrival (``at_mean_arrival``, a
lane 0 output-station register), which the fast corner puts at 485.4 ps
on the early clock, while the bus register's clock arrives at 588.5 ps on
the late one. At the slow corner the two are 777.8 and 924.0 ps. Without
a common clock path between a port's reference register and the
capturing register, the path gets no reconvergence credit (0.0 in the
report), so the early and late derates of 5% act on the whole insertion
of about 500 to 900 ps: about 50 ps of hold at the fast corner on every
ingress bit, on top of the bus register's own offset from the mean. That
is why each ingress bit carries an HB4 at its port and one or two delay
cells at the register's D, and why the pin row at the south edge is
where the route is short of room.

Where the route is short of room
--------------------------------

A count of cell area in 10-um squares on the global-route database puts
the fullest square at x 130 to 140 um, y 0 to 10 um: 92% filled, 578
cells, 193 of them delay cells (the next is 78%). It is the west end of
the ingress pin row, where ``ing_data`` has 512 pins between x 127.4 and
183.4 um on the south edge, and the overflow of the second attempt lay
in it. The database holds 3,055 delay cells at data pins and 583 at the
input ports. Placement ran at a density of 0.60 before any of them went
in: the tree and global-route stages put each one at its register and
legalise it there, so they gather at the parser's bus register beside
the pins. Ways to give the route room there, not yet tried: a partial
placement blockage over the pin row, delay cells placed between driver
and register instead of at the register, a wider pin row, and a lower
clock insertion at the port registers, which would need fewer delay
cells in the first place.

Third attempt (49e8b09)
-----------------------

The stage now routes the whole design again after either error, at the
layer adjustment that the router names in GRT-0704 (0.18 for the repair
route, against 0.25), and keeps GRT-0232 for the slew repair's route.

The repairs gave the figures of the first attempt. The incremental
route again ended with GRT-0115, and the whole reroute at 0.18 had no
overflow and took 3 min 50 s (27.3% usage; the first route at 0.25 took
3 min 36 s). The slew repair (15 pins) then routed incrementally without
congestion. The stage took 49 minutes::

   [WARNING FLW-0142] the incremental route after the repair repair left congestion; routing the whole design again at a layer adjustment of 0.18
   Total          7261550       1981203           27.28%             0 /  0 /  0
   Repairing 15 slew violations after the incremental route
   Global route: worst setup -8.3 ps, TNS -22.7 ps, worst hold -17.9 ps, 0 overflowing edges

The worst setup paths run from lane 0's wheel walk bits into its control
message register (-8.3 ps) and from the completion queue's count into
its held record (-4.4 ps). Hold misses at the fast corner are all ingress
data bits into the parser's bus register (-17.9 ps on ``ing_data[211]``);
the slow corner reads -4.3 ps. Two clock pins miss the slew limit, at
the output of lane 1's control gate (``clkbuf_0_g_lane[1].u_ctl_mux.control_clk/A``
336 ps, the gate's GCLK 330 ps, against 320 ps).

=============================  ====================  ====================
Figure                         run 039               run 043
=============================  ====================  ====================
placement                      run 038's             run 042's (by make)
tree stage setup / hold        -2.4 / -14.6 ps       -6.4 / -24.9 ps
hold cells at global route     388 placed, 431       1,968 placed, 1,682
                               resized               resized
global route setup (TNS)       -2.5 ps (-2.5)        -8.3 ps (-22.7)
global route hold, fast        -13.5 ps              -17.9 ps
overflow                       0                     0 (after a whole
                                                     reroute at 0.18)
=============================  ====================  ====================

The detailed route of this database followed at 12 threads, with the
supply vias above M7 held out.

Pin access took 8 min 54 s. The first pass ended at 35,729 markers after
56 minutes at up to 34 GB (run 040 on run 039's database: 23,826 in 24
minutes). It went fast to 10% (996) and slowed from 40% on::

   Supply vias above M7 held out of the detailed route: 5905
       Completing 10% with 996 violations.
       Completing 40% with 10622 violations.
       Completing 70% with 22668 violations.
       Completing 80% with 22677 violations.
       Completing 100% with 26908 violations.
   [INFO DRT-0199]   Number of violations = 35729.
   [INFO DRT-0267] cpu time = 10:33:44, elapsed time = 00:56:15, memory = 31167.01 (MB), peak = 34257.62 (MB)

The second pass ended at 5,680 markers after 88 minutes, at a peak of
39 GB (run 040's second pass: 3,765 in 35 minutes)::

       Completing 10% with 34686 violations.
       Completing 40% with 25073 violations.
       Completing 80% with 11144 violations.
       Completing 100% with 4961 violations.
   [INFO DRT-0199]   Number of violations = 5680.
   [INFO DRT-0267] cpu time = 16:33:14, elapsed time = 01:28:31, memory = 34999.85 (MB), peak = 38747.44 (MB)

The route was cut off in the third pass, 2 h 38 min after it started,
when the session ended. It ran at more than twice the time of run 040 on each
pass, and the marker counts fell more slowly. The next top route follows
a change that gives the ingress pin row room (see above), judged first
at global route by the fill of that square and the count of delay cells.

The lane's global route, rerun by ``make`` for each script change at 8
threads, gave the same figures each time (+10.5 ps setup, +9.9 ps hold,
no overflow). The first two databases were the same byte for byte; the
third differed from them in 164 bytes, while its DEF and its routing
guides, written out and compared, were identical. The bytes lie in the
library cells' section, where two lists of a cell's pin access points
stand in the other order; the stage's ``pin_access`` runs on 8 threads. The earlier database
was kept, so that the lane's detailed route was not run again; the
stamps hash the database's bytes, and so would have rerun it.

Timing figures rest on the lane's abstract views and typical-only SRAM
models, and are estimates.
