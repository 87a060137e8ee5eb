Top: the routed top of the new RTL judged as it stands
======================================================

Run 056's routed database (the RTL of 913f172 and cfc688c, lane 055's
views, by ``make`` through detailed route) was taken to final files and
GDS in a folder of its own and judged by a whole sign-off run with lane
055, as run 049 judged run 047. ``make`` had been stopped in the planning
session of the top's ECO stage, whose full reroute would not have ended
in the time left::

   LEVEL=rxp_top STAGE=11_final PREVIOUS_DB=<run 056's 10_route.odb> openroad ... flow/scripts/11_final.tcl
   (GDS: the flow Makefile's 11_final.gds recipe, by hand in that folder)
   signoff run signoff/rxp_top.toml -j 12 -D top=FOLDER --out OUT

The run is not a ``make`` build, so its figures were not recorded.

Routed timing
-------------

``11_final.tcl`` read the extracted database at -42.4 ps setup (TNS
-1,330.6 ps) and -11.9 ps hold (run 047 on the RTL before: -77.0 and
-23.2 ps). The worst path leaves lane 3 on ``out_data[61]`` and reaches
its output station through a hold cell of the global-route stage that
drives 11.8 fF of routed wire::

   2   24.0  161.6  879.2 1361.8 ^ u_lane3/out_data[61] (rxp_lane)
   1   11.8  280.1  260.5 1654.3 ^ hold29985/Y (HB4xp67_ASAP7_75t_R)
                                 -42.4   slack (VIOLATED)

This is the kind of miss that the top's ECO stage repairs with the delay
cells kept out of its slew and setup repairs.

Whole run
---------

The run took 53 minutes at 12 threads (drc on 337 of
1,683 windows)::

   FAIL  grid         fail pins: 1696 supply pins are on no net of their kind (global_connect ties cells that were added late): hold_pin_8_cts_0/VDD, ...
   ERROR ir           the current of hold_pin_8_cts_0, hold_pin_8_cts_1, hold_pin_8_cts_2 and 845 more cannot be counted
   FAIL  electrical   fail slew/func/SS: 1 pins over; worst place11767/A 0.3543 ns (at most 0.32) (the same pin at TT and FF)
   FAIL  slack        fail setup/func/SS: -0.05174 ns, ing_data[67] to u_parser.bus_data[67]$_DFF_P_/D; 181 of 41576 endpoints miss, by 1.723 ns in all
                      fail output_setup/func/SS: -0.008707 ns, u_merge.read_slot[7]$_SDFF_PN0_/QN to axi_wdata[275]; 7 of 894 endpoints miss
                      fail hold/func/FF: -0.006396 ns, g_lane[3].u_out_station.g_entry[1].data[496]$_DFF_P_/QN to g_lane[3].u_ctl_mux.ctl_arg[47]$_SDFF_PP0_/SI; 5 endpoints miss
                      fail hold/func/TT: -2.7e-05 ns, the same path; 1 endpoint misses
   FAIL  clocks       fail slew/func/TT: 64.709 ps (at most 60), u_core_regs.rejected[3]$_SDFF_PN0_/CLK; 1 of 18975 pins over
                      port_skew/func/SS/core_clk: 0.046368 ns (at most 0.04715); TT 0.03905 ns; FF 0.036782 ns
   FAIL  drc          fail rule/V7.AUX.1: 40 of 'V7 must be inside M7 and M8' at (120.37, 270.93) in rxp_top and 39 more
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed (survivors 20 and 91, with the bench of 1b18696)
   figures: synth_cells=75256 cell_area_um2=14939 wire_length_um=1.1661e+06 power_mw=253.64
            setup_slack_ns=-0.05174 hold_slack_ns=-0.006396 timed_endpoints=85037
   SIGNOFF FAIL rxp_top (not signed off): 23 passed; failed: grid, ir, drc, slack, clocks, electrical, record

Grid, ir and drc fail as in run 049 and for the same reasons: the route's
global connection skips the 848 delay cells that the tree and
global-route stages hold dont_touch, and pdngen leaves one-row V7 arrays
where the lane grids' M7 straps end inside a core M8 strap at y 270.93
um. The top's ECO stage ties the first and takes out the second (run 051
passed all three). Crossings passes on the routed netlist with the new
reset views, including the scan chain through ``u_core_up_apb.stage2``.

The setup misses at sign-off sit at the parser's input register: the
input delay cell (HB4xp67, 145.7 ps at global route) and a delay cell at
the data pin lie on ``ing_data[67]``, and 181 endpoints miss by 1.72 ns
in all. Sign-off's extraction reads them worse than the project's (its
worst is -42.4 ps on lane 3's output path).

=============================  =====================  =====================
Figure                         run 049 (RTL before)   run 057
=============================  =====================  =====================
setup at SS (sign-off)         -77.0 ps, 812 endp.    -51.7 ps, 181 endp.
output setup at SS             -27.1 ps, 75 endp.     -8.7 ps, 7 endp.
hold, worst corner             -23.2 ps at FF         -6.4 ps at FF
slew pins at SS                117                    1
port skew at SS                65.8 ps (1 over)       46.4 ps (none over)
clock slew at TT               58.7 ps                64.7 ps (1 pin over)
V7.AUX.1 markers               54                     40
=============================  =====================  =====================

Flat timing
-----------

``scripts/flat_timing --top FOLDER`` with lane 055 (figures in ps)::

   mode   corner   setup_wns_ps   setup_tns_ps    hold_wns_ps    hold_tns_ps
   func   slow            -49.4        -1976.6          -17.3          -17.3
   func   fast            136.5            0.0           -8.5          -35.5
   shift  slow           3631.6            0.0           -3.9           -3.9
   shift  fast           3761.6            0.0            4.8            0.0

The worst setup path is lane 3's staging through ``out_data[61]`` and
the hold cell above; the hold misses are ``ing_header[0]`` into
``u_parser.ing_ready_q``. Run 051 on the RTL before read -299.4 ps setup
through a lane input that the top drove at up to 1.0 ns of slew; on the
slew-limited views no lane input is among the worst paths.

Bus plan
--------

The bus-plan check on this routed top with run 056's global route reads
BUS PLAN FAIL with 89 misses, all station registers outside their
regions (frag_ L2: 475 of 535 outside, up to 181 um), as in runs 049 and
051; every cut is within its track budget.

Scan flush and latency
----------------------

``scripts/scan_shift_sim rxp_top --netlist FOLDER/11_final.v`` with lane
055's final netlist: SCAN PASS, 60,736 of 60,736 scan flops in 20
chains (run 051: 60,758), 17 synchronizer first stages at the top (5 data,
12 reset) and none in the lane. ``scripts/netlist_latency --netlist
FOLDER/11_final.v``: LATENCY PASS, fragment latency 9 cycles (limit 18)
and expiry latency 12 cycles (limit 14) on every lane.

The top's ECO sessions, by hand
-------------------------------

The planning and ECO sessions of the top's ECO stage (``TOP_ECO_ROLE``
plan and eco, 12 threads, without the route session) were run on run
056's routed database in a folder of their own, to see the stage work on
this top before ``make`` runs it::

   Routed port registers, slow corner: mean 834.3 ps; ing_* -17.3 to -0.6 ps, axi_* -46.4 to +49.5 ps, cpl_* -10.8 to +16.1 ps
   Block pin u_lane0: +29.9 ps from its target 443.7 ps, 1 delay cells (23.4 ps) out
   Block pin u_lane2: +46.7 ps ..., u_lane3: +39.0 ps ..., 1 delay cell each; u_lane1: -6.8 ps, none
   Repair parasitics: 5 changed nets from placement, the rest extracted; setup -37.9 ps, hold -11.9 ps
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'input18541/Y'.
   Hold at data pins: 60 delay cells, 6 resized, worst hold -14.3 ps

Hold repair stopped at its first endpoint on the input buffer of
``ing_data[67]``, which drives only a held delay cell, as the global-route
stage's did in run 053. The ECO session now frees the delay cells at data
pins for its hold repair, as that stage does. Run again with that change
on the same plan and SPEF::

   [INFO RSZ-0046] Found 66 endpoints with hold violations.
       final |  0 |  0 |  0 | +0.0% | -11.982 | -11.982 | u_parser.ing_ready_q$_SDFF_PN0_/D
   [WARNING FLW-0125] no hold delay at u_parser.ing_ready_q$_SDFF_PN0_/D: hold -12.0 ps, setup 17.0 ps
   Hold at data pins: 1 delay cells, 0 resized, worst hold -14.4 ps
   [INFO RSZ-0098] No setup violations found
   Top ECO: 3 feed delay cells out, 2 leaves, 2 clock buffers, 173 cells new or resized, 364 nets routed again

Every hold endpoint but one is repaired, with the changed nets on the
placement estimate. ``u_parser.ing_ready_q`` misses by 12 ps at the fast
corner with 17 ps of setup slack at the slow one, which no delay cell
fits, so it needs a change of logic or placement at the parser's input.
No route followed these sessions.

Not run or not judged here: the top's ECO stage and the flow's ECO
stage, sign-off of a ``make`` build of the top's final files, and the
project's IR script. Every figure rests on typical-only SRAM models and
is an estimate.
