Lane: rebuilt by make on a new machine, with run 034's figures
==============================================================

The machine was replaced once more and the build folder lost, so the lane
was built again by ``make`` from b87f648 (its stage scripts are those of
run 041 with one hook for the top's tree stage that the lane never calls):
synthesis to global route at 8 threads, detailed route at 10, the ECO
stage, the final stage and the views at 8. On this machine the stages up
to global route took 16 minutes (synthesis 1, placement 5, tree 3, global
route 6).

Every stage up to the tree gave the figures of runs 034, 037 and 041. The
global route came out as in run 034, not as in runs 037 and 041, and the
rest followed run 034::

   Placed: worst setup 22.2 ps, TNS 0.0 ps, worst hold -9.3 ps, 32568 cells, 53.8% utilization
   Clock tree: worst setup 18.2 ps, TNS 0.0 ps, worst hold 8.4 ps
   Global route: worst setup 10.0 ps, TNS 0.0 ps, worst hold 10.1 ps, 0 overflowing edges
   Routed: worst setup -16.0 ps, worst hold 4.3 ps
   ECO: setup -16.0 to 6.3 ps, hold 4.3 to 4.3 ps, 6 threshold swaps, 0 nets rerouted, 0 router markers
   Final: worst setup 6.3 ps, TNS 0.0 ps, worst hold 4.3 ps

The first detailed route was ended after 1 h 39 min, in its eighth pass,
when a process of this session was stopped in place of a side run's; its
first three passes had ended on the same counts as the second route's. The
second ran 1 h 49 min at 10 threads to no marker, in 12 passes (17,953,
3,668, 3,066, 158, 75, 72, 72, 17, 17, 15, 15, 0), at a peak of 18.8 GB.

Two global routes of the same database and settings have now been seen
(runs 034 and 044 against 037 and 041), each followed by its own detailed
route and ECO stage, with the same figures within each pair. The global
route runs at 8 threads; why it gives one or the other has not been
traced. The stamps hash inputs, so they cannot tell the two apart.

=============================  ====================  ====================
Figure                         run 041 (0ab1710)     run 044 (b87f648)
=============================  ====================  ====================
global route setup / hold      +10.5 / +9.9 ps       +10.0 / +10.1 ps
detailed route                 2 h 51 min, 14 thr.   1 h 49 min, 10 thr.
routed setup / hold            -29.0 / +5.7 ps       -16.0 / +4.3 ps
after the ECO stage            +6.8 ps, 24 swaps     +6.3 ps, 6 swaps
fast-corner hold, final        +5.7 ps               +4.3 ps
=============================  ====================  ====================

Setup and hold rest on typical-only SRAM models and are estimates. The
hold margin at the fast corner (+4.3 ps) lies inside the 4 to 6 ps by
which hold inside a block has read worse in flat timing than alone; flat
timing of the pair decides it.

The whole sign-off run (``signoff run signoff/rxp_lane.toml``) on this
build passed in about 12 minutes::

   clocks port_skew/func/SS/core_clk pass 0.03626 ns (at most 0.04715); 0 of 5017 port registers over
   clocks slew/func/TT pass 33.062 ps (at most 60); 0 of 10449 pins over
   electrical slew/func/SS pass 0 pins over; worst u_is_data.q[178]$_DFF_P_/D 0.3156 ns (at most 0.32)
   ir drop/VDD pass 0.30829 % (at most 1); drop/VSS 0.31714 %
   figures: setup_slack_ns=0.007054 hold_slack_ns=0.004309 cell_area_um2=7101.7 power_mw=41.069
   SIGNOFF PASS rxp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The scan flush (``scripts/scan_shift_sim rxp_lane``) passed on the final
netlist (exit 0): 10,449 of 10,449 scan flops in 4 chains.
