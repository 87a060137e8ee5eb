Lane: an expire behind an arm issues in the cycle of the arm's state write
=========================================================================

The lane of 13c97cc (an expire that waits for an arm's state write and
set issues in the cycle that makes them) was built by ``make -f
flow/Makefile NUM_CORES=8 rxp_lane-final rxp_lane-views`` in
``build/flow/rxp_lane`` on a new machine, from synthesis on. Its
global-route stage stopped once and was rerun with the stage change of
b23a1b9; the rest ran as committed.

Global route
------------

The first global route ended with one overflowing edge after its 30
extra iterations::

   violation type: Horizontal congestion
   comment: capacity:23 usage:24 overflow:1
   bbox = (119.1300, 0.0000) - (119.7000, 0.5700)
   srcs: ... net:frag_data[0] net:frag_data[11] net:frag_data[12] ...

That is one GCell of the south pin row, among ``frag_data``'s input
nets. The repairs' incremental router then stopped the stage with
GRT-0232 ("Routing congestion too high"), which it gives on any route
with overflow; run 059's lane had none at that point. The stage now
routes again with every layer adjustment 0.05 lower when the first route
leaves congestion (b23a1b9). This run's second route had no overflow, and
the stage ended at +16.8 ps setup and +10.0 ps hold.

Stages
------

=============================  ====================  ====================
Figure                         run 059 (f32c310)     run 061 (13c97cc)
=============================  ====================  ====================
synthesis cells                33,021, 10,208 flops  32,990, 10,208 flops
placed cells, utilization      33,450, 53.8%         33,039, 53.5%
floorplan check utilization    0.542                 0.539
placed setup / hold            +45.5 / -9.4 ps       +73.9 / -9.1 ps
tree stage setup / hold        +7.8 / +10.0 ps       +10.7 / +9.4 ps
global route setup / hold      +6.4 / +8.3 ps        +16.8 / +10.0 ps
detailed route                 14 passes, 1 h 48 min  14 passes, 3 h 15 min
routed setup / hold            -14.5 / +6.5 ps       -3.1 / +3.7 ps
after the ECO stage            +7.4 ps, 49 swaps     +11.3 ps, 19 swaps
=============================  ====================  ====================

The router's markers fell as 16,801, 3,256, 2,856, 214, 113 and then
about 100 to none (peak 18.3 GB). Its three hours at 8 threads ran beside
top placement experiments at 6 threads (runs 062 and 063) and function
runs; run 059's route ran on another machine. The ECO stage found no
slew miss at any corner and swapped 19 cells' threshold flavour::

   Routed: worst setup -3.1 ps, worst hold 3.7 ps
   Threshold round: 19 cells swapped, no wire changed
   Slew: 0 pins over their limit at some corner
   ECO: setup -3.1 to 11.3 ps, hold 3.7 to 3.7 ps, 19 threshold swaps, 0 nets rerouted, 0 router markers

The scan flush (``scripts/scan_shift_sim rxp_lane``) passes on the final
netlist: 10,208 flops in 4 chains. The views were written one corner a
session from ``11_final.odb``. Setup and hold rest on typical-only SRAM
models and are estimates.

Sign-off
--------

``signoff run signoff/rxp_lane.toml -j 8 --record`` on this build gave
SIGNOFF PASS (28 groups; record not applicable, the figures written to
``runs/signoff.csv``) in 35 minutes::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rxp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +11.3 ps at SS, hold +3.7 ps at FF (func and shift),
clock slew 33.0 ps at TT, port skew 22.9 ps, IR drop 0.32% (2.22 mV),
0 DRC violations, wire length 325,917 um, 40.45 mW. The mutants group
left only 29 alive in its draw (29 of 30 caught), a context read one
cycle earlier after a hold, which the README lists. Hold at FF is 2.8 ps
less than run 059's, and flat timing has read a block's hold 4 to 6 ps
worse than the block alone, so the top's flat timing on this lane has to
be read with that in mind. Setup and hold are estimates (typical-only
SRAM models).
