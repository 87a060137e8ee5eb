Lane: rebuilt by make on a new machine, beside the function runs
================================================================

The machine was replaced and the build folder lost, so the lane was built
again by ``make`` (``rxp_lane-final rxp_lane-views``, 10 threads) from
the lane sources of 108fb79, which are those of run 054: the RTL changes
of 913f172 and cfc688c are in the top's modules only, and the APB domain's
new reset view is a module of its own (``rxp_reset_view``), so the lane's
synthesis stamp did not move. Every stage gave the figures of runs 044
and 054::

   Placed: worst setup 22.2 ps, TNS 0.0 ps, worst hold -9.3 ps, 32568 cells, 53.8% utilization
   Clock tree: worst setup 18.2 ps, TNS 0.0 ps, worst hold 8.4 ps
   Global route: worst setup 10.0 ps, TNS 0.0 ps, worst hold 10.1 ps, 0 overflowing edges
   [INFO DRT-0267] cpu time = 30:21:37, elapsed time = 03:28:02, memory = 15916.49 (MB), peak = 18257.48 (MB)
   Routed: worst setup -16.0 ps, worst hold 4.3 ps
   ECO: setup -16.0 to 6.3 ps, hold 4.3 to 4.3 ps, 6 threshold swaps, 0 nets rerouted, 0 router markers
   Final: worst setup 6.3 ps, TNS 0.0 ps, worst hold 4.3 ps

The detailed route ended on run 044's pass counts (17,953, 3,668, 3,066,
158, 75, 72, 72, 17, 17, 15, 15, 0), but took 3 h 28 min and 30.4 CPU
hours, against 1 h 30 min and 15.5 CPU hours in run 054. The top's
function sign-off (mutants and coverage), the bench's long runs and a
rehearsal of CI ran beside it, up to a load of 25 on 15 cores; the
router's threads then spent twice the CPU time for the same work. A
detailed route gets the machine to itself from now on, and function runs
wait for its last passes.

=============================  ====================  ====================
Figure                         run 054 (f61dc72)     run 055 (108fb79)
=============================  ====================  ====================
global route setup / hold      +10.0 / +10.1 ps      +10.0 / +10.1 ps
detailed route                 1 h 30 min, 12 thr.   3 h 28 min, 10 thr.
routed setup / hold            -16.0 / +4.3 ps       -16.0 / +4.3 ps
after the ECO stage            +6.3 ps, 6 swaps      +6.3 ps, 6 swaps
=============================  ====================  ====================

A first whole sign-off run of this build (``signoff run
signoff/rxp_lane.toml -j 3``) had passed 26 groups, with none failed,
when the session ended, so it gave no verdict. The second, at 3 threads
beside the top's tree and global-route stages, recorded its figures
(``--record``) and gave SIGNOFF PASS with run 044's figures in 51
minutes::

   PASS  clocks       port_skew/func/SS/core_clk: 0.03626 ns (at most 0.04715); slew/func/TT: 33.062 ps (at most 60)
   PASS  ir           drop/VDD: 0.30829 % (at most 1); drop/VSS: 0.31714 %
   PASS  mutants      survivors 17, 97 and 103 (a bitmap bank's access match and drain choice, the push of expires)
   figures: setup_slack_ns=0.007054 hold_slack_ns=0.004309 cell_area_um2=7101.7 power_mw=41.069
   SIGNOFF PASS rxp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane's rows of ``runs/signoff.csv`` now hold this run's figures. The
scan flush (``scripts/scan_shift_sim rxp_lane``) passed on the final
netlist: 10,449 flops in 4 chains.

Setup and hold rest on typical-only SRAM models and are estimates.
