Lane: run 061 built again by make for the top's final views
============================================================

The top is built only on the final views of a lane whose RTL it carries.
Run 061's build folder did not survive a machine stop, so ``make -f
flow/Makefile NUM_CORES=8 rxp_lane-final rxp_lane-views`` rebuilt the
lane from synthesis in an empty build folder. The lane sources are those
of run 061 (RTL of 13c97cc, flow of b23a1b9; no lane file has changed
since). A first try in an earlier session was cut off by a machine stop
in its detailed route, with the same figures up to there.

Every stage came out with run 061's figures:

=============================  ====================  ====================
Figure                         run 061               run 064
=============================  ====================  ====================
synthesis cells                32,990, 10,208 flops  32,990, 10,208 flops
placed cells, utilization      33,039, 53.5%         33,039, 53.5%
placed setup / hold            +73.9 / -9.1 ps       +73.9 / -9.1 ps
tree stage setup / hold        +10.7 / +9.4 ps       +10.7 / +9.4 ps
global route setup / hold      +16.8 / +10.0 ps      +16.8 / +10.0 ps
global route overflow          none (second route)   none (second route)
detailed route                 14 passes, 3 h 15 min  14 passes, 1 h 27 min
routed setup / hold            -3.1 / +3.7 ps        -3.1 / +3.7 ps
after the ECO stage            +11.3 ps, 19 swaps    +11.3 ps, 19 swaps
=============================  ====================  ====================

As in run 061, the first global route left congestion and the stage
routed again 0.05 lower on every layer (``FLW-0146``, b23a1b9). The router's markers
fell from 16,801 in the first pass to none in 14 passes (peak 18.3 GB,
10 h 54 min of CPU). The ECO stage::

   Routed: worst setup -3.1 ps, worst hold 3.7 ps
   Threshold round: 19 cells swapped, no wire changed
   Slew: 0 pins over their limit at some corner
   ECO: setup -3.1 to 11.3 ps, hold 3.7 to 3.7 ps, 19 threshold swaps, 0 nets rerouted, 0 router markers

The views were written one corner a session from ``11_final.odb``. The
whole sign-off run on this build (``signoff run signoff/rxp_lane.toml -j
3``, 53 minutes at 3 threads beside the top's build) passes, and its
record check finds run 061's recorded figures::

   figures: ... synth_cells=32990 cell_area_um2=6978.7 wire_length_um=3.2592e+05 power_mw=40.451 setup_slack_ns=0.011301 hold_slack_ns=0.003712 timed_endpoints=43464
   SIGNOFF PASS rxp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup and hold rest on typical-only SRAM models (estimates).
