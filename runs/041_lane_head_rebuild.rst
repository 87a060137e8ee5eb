Lane: rebuilt from the current flow on a new machine
====================================================

The machine of run 040 was replaced and its build folder lost, so the
lane was built again by ``make`` from 0ab1710 (synthesis to global route
at 8 threads, detailed route at 14, the ECO stage, the final stage and the
views at 8). Run 037 had been built from 03f146f; since then the tree and
global-route stages gained the hold step at data pins and the flavour step
for hold cells on setup paths (799331c, c7146ee), and the ECO stage the
supply-via hold-out and the DRT-1231 retry (0ab1710). The lane is the first
build of those stages at this level.

The new steps found nothing to do in the lane, and every stage gave run
037's figures::

   Hold at data pins: 0 delay cells, 0 resized, worst hold 10.0 ps
   Clock tree: worst setup 18.2 ps, TNS 0.0 ps, worst hold 8.4 ps
   Global route: worst setup 10.5 ps, TNS 0.0 ps, worst hold 9.9 ps, 0 overflowing edges
   Routed: worst setup -29.0 ps, worst hold 5.7 ps
   ECO: setup -29.0 to 6.8 ps, hold 5.7 to 5.7 ps, 24 threshold swaps, 0 nets rerouted, 0 router markers

The detailed router's passes ended on the same counts as run 037's at 10
threads (17,831, 3,723, 2,957, 192, 88, 85, 85, 6, 6, 4, 4, four times 2,
and none on the sixteenth), but took 2 h 51 min at 14 threads against
1 h 59 min at 10: the later passes spent up to 16 minutes on one region
each, which more threads do not split. Ten threads stay the lane's
setting for the route.

The whole sign-off run (``signoff run signoff/rxp_lane.toml``) passed in
about 17 minutes, with run 037's figures::

   clocks port_skew/func/SS/core_clk pass 0.035718 ns (at most 0.04715); 0 of 5017 port registers over
   clocks slew/func/TT pass 33.322 ps (at most 60); 0 of 10449 pins over
   electrical slew/func/SS pass 0 pins over; worst _44724_/A 0.296 ns (at most 0.32)
   ir drop/VDD pass 0.30829 % (at most 1)
   figures: setup_slack_ns=0.006847 hold_slack_ns=0.005696 cell_area_um2=7102.4 power_mw=41.067
   SIGNOFF PASS rxp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The scan flush (``scripts/scan_shift_sim rxp_lane``) passed on the final
netlist: 10,449 of 10,449 scan flops in 4 chains.

==============================  ====================  ====================
Figure                          run 037 (03f146f)     run 041 (0ab1710)
==============================  ====================  ====================
tree stage setup / hold         +18.2 / +8.4 ps       +18.2 / +8.4 ps
global route setup / hold       +10.5 / +9.9 ps       +10.5 / +9.9 ps
detailed route                  1 h 59 min, 10 thr.   2 h 51 min, 14 thr.
routed setup                    -29.0 ps              -29.0 ps
after the ECO stage             +6.8 ps, 24 swaps     +6.8 ps, 24 swaps
sign-off run                    SIGNOFF PASS          SIGNOFF PASS
==============================  ====================  ====================

Setup and hold rest on typical-only SRAM models and are estimates. The
hold margin at the fast corner (+5.7 ps) is at the low end of the 4 to 6
ps by which hold inside a block has read worse in flat timing than alone;
flat timing of the new pair decides whether it holds.
