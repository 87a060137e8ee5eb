Top: rebuilt by make on lane 041, stopped in global route
========================================================

With the build folder lost (run 040), the top was built again by ``make``
from 0ab1710 at 12 threads, on the views of lane 041. Run 039 had reused
run 038's placement, which had been made on an earlier flow (the hold
step and the faster flavours came in at the tree stage only), so this is
the first top placed, clocked and globally routed by one flow on the final
lane.

Synthesis gave 75,323 cells (18,992 flops; 26.4% LVT, 63.7% RVT, 9.9%
SLVT). Placement::

   Placed: worst setup -60.4 ps, TNS -5272.0 ps, worst hold -50.6 ps, 77553 cells, 29.0% utilization

The worst placed paths run from lane 3's wheel operation register
(``g_lane[3].u_wheel.data_op``) into its walk bits (run 021 placed the
same wheel write at -65.7 ps). The tree stage (run 039's structure: 8
trunk stations, 26 taps, the lane clock pins balanced to the views)::

   u_lane0/core_clk fed by 2 repeaters and 12 delay buffers: 446.2 ps at the pin, target 438.1 ps
   u_lane3/core_clk fed by 3 repeaters and 8 delay buffers: 429.1 ps at the pin, target 438.1 ps
   Hold at data pins: 1087 delay cells, 478 resized, worst hold -5.0 ps
   Hold delay cells on setup paths: 121 swapped to a faster flavour, 0 to a smaller cell
   Clock tree: worst setup -6.4 ps, TNS -6.4 ps, worst hold -24.9 ps

Setup and hold both miss on the ingress data inputs into the parser's bus
register (``ing_data[509]`` setup, ``ing_data[250]`` hold at the slow
corner; -21.4 ps hold at the fast corner). The SDC counts the input delay
from the clock arrival at a register near the mean (``at_mean_arrival``),
which the hold report puts at 730.7 ps, and each bit carries an HB4 delay
cell and an input buffer. The same port group is short on both sides,
the class of run 039 (-13.5 ps hold on ``ing_data`` at global route).

The bus-plan check on the placed database (``check_bus_plan.py
--placed``) reads 29 station misses, the count of run 031: L2's ``frag_``
and ``out_`` stations (394 and 918 registers outside), the ``whl_``
stations of L0, L1 and L3, and the ``ctl_`` control registers, which sit
at the wheel, 280 um from L0's and L1's regions.

Global route had no overflow (29.6% usage, 1,329,930 um). Before the
repairs the estimate read -42.3 ps setup on the control muxes'
``head_ready`` (794 endpoints); the setup repair brought that to -3.2 ps
on the parser's ``ing_ready_q``. The hold repair then stopped the stage::

   [INFO RSZ-0046] Found 1851 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -36.508 | -10439.012 | u_parser.bus_data[64]$_DFF_P_/D
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'input16596/Y'.
   Error: 9_grt.tcl, 46 RSZ-3009

The driver is an ingress input buffer. The tree stage's hold cells at the
data pins are held dont_touch, and the repair found no load of that buffer
left that it could put a buffer ahead of; the database of run 039 did not
meet this. The stage wrote no database. The global-route stage now goes
on from RSZ-3009 with a warning (FLW 141), and the delay cells at data pins
that follow take the pins the repair leaves; any other error still stops
the stage. That change has not yet run.

=============================  ====================  ====================
Figure                         run 039 (038's place)  run 042 (rebuild)
=============================  ====================  ====================
placed setup (TNS)             -82.7 ps (run 038)    -60.4 ps (-5,272.0)
lane clock pin target          457.8 ps              438.1 ps
tree stage setup / hold        -2.4 / -14.6 ps       -6.4 / -24.9 ps
hold cells placed / resized    1,280 / 308           1,087 / 478
global route setup / hold      -2.5 / -13.5 ps       stopped (RSZ-3009)
overflow                       0                     0
=============================  ====================  ====================

Timing figures rest on the lane's abstract views and typical-only SRAM
models, and are estimates.
