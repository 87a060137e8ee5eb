Top: the whole sign-off run of the top routed by make
=====================================================

The database of the top's ECO stage (run 050, ``make`` from e62d2d3) was
taken to final files and GDS by hand in a folder of its own, since the
flow's ECO stage after it had been stopped, and judged with lane 044 by a
whole sign-off run, as run 049 was::

   LEVEL=rxp_top STAGE=11_final PREVIOUS_DB=<run 050's 10_top_eco.odb> openroad ... flow/scripts/11_final.tcl
   (GDS: the flow Makefile's 11_final.gds recipe, by hand in that folder)
   signoff run signoff/rxp_top.toml -j 12 -D top=FOLDER --out OUT

``11_final.tcl`` read the database back at -242.1 ps setup (TNS
-1,557.7 ps) and +3.3 ps hold, as the ECO stage had. The run is not a
``make`` build, so its figures were not recorded.

Whole run
---------

The run took 52 minutes at 12 threads::

   FAIL  electrical   1 of 13 items passed
           fail slew/func/SS: 52 pins over; worst place10462/A 0.6505 ns (at most 0.32), _097033_/B 0.6306 ns
           fail capacitance/func/SS: 7 pins over; worst wire32479/Y 32.94 fF (at most 23.04), wire32482/Y 32.82 fF
           fail slew/func/TT: 20 pins over; fail slew/func/FF: 4 pins over (capacitance: 7 at each corner; the same in shift)
   FAIL  slack        43 of 45 items passed
           fail setup/func/SS: -0.24207 ns, u_core_regs.pair_valid[0]$_SDFFE_PN0P_/QN to g_lane[1].u_ctl_mux.ctl_arg[17]$_SDFF_PP0_/D; 30 of 41616 endpoints miss, by 1.419 ns in all
           fail output_setup/func/SS: -0.023095 ns, u_merge.read_slot[14]$_SDFF_PN0_/QN to axi_awaddr[15]; 43 of 894 endpoints miss, by 0.3409 ns in all
   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.1294 % (at most 2), 7.91 mV at sram_0_delay_11_1 (159.732, 503.01)
           drop/VSS: 1.4549 % (at most 2), 10.2 mV at port_leaf_27 (133.326, 4.86)
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/core_clk: 0.02793 ns (at most 0.04715), 0 of 2286 port registers over
           port_skew/func/TT/core_clk: 0.023822 ns; port_skew/func/FF/core_clk: 0.022527 ns
           slew/func/TT: 53.899 ps (at most 60), 0 of 18992 pins over
   PASS  drc          3 of 3 items passed (337 of 1,683 windows; 322,098 markers in 19 rules that stock blocks break too)
   PASS  levels       1 of 1 items passed
   FAIL  record       10 of 18 items passed (the recorded figures are run 020's)
   figures: die_area_um2=1.6352e+05 cell_area_um2=15045 wire_length_um=1.1588e+06 power_mw=253.63
            setup_slack_ns=-0.24207 hold_slack_ns=0.00271 port_skew_ns=0.037152 clock_slew_ps=53.899
   SIGNOFF FAIL rxp_top (not signed off): 27 passed; failed: slack, electrical, record

==========================  ====================================  ==========================================
Check                       Run 049 (run 047, no ECO)              Run 051 (run 050, the top's ECO stage)
==========================  ====================================  ==========================================
setup, SS                   -77.0 ps, 812 endpoints                -242.1 ps, 30 endpoints
output setup, SS            -27.1 ps, 75 endpoints                 -23.1 ps, 43 endpoints
hold                        -23.2 ps FF, -9.0 SS, -3.4 TT          met at every corner (+2.7 ps at FF)
port skew, SS               65.8 ps, one register over             27.9 ps, none over
clock slew, TT              58.7 ps                                53.9 ps
electrical                  117 slew pins at SS                    52 slew pins, 7 capacitance pins at SS
grid, ir                    fail (2,500 supply pins on no net)     pass; 1.13% VDD, 1.45% VSS
drc                         54 V7.AUX.1                            none
==========================  ====================================  ==========================================

The ECO closed hold, port skew, the supply pins and the drc markers as
planned. The setup miss and the capacitance misses come from the ECO
stage's own repairs, which timed the nets that they changed with no wires
(run 050): the worst path runs through ``wire32477`` (HB1xp67, 608.6 ps
of slew on 31.5 fF), and the 7 capacitance pins are all ``wire*``
repeaters of that repair. The output setup miss is the merge unit's read
slot into ``axi_awaddr``, as in run 049 on a neighbouring bit.

Flat timing, scan flush, latency and bus plan
---------------------------------------------

``scripts/flat_timing --top FOLDER`` with lane 044 (figures in ps)::

   mode   corner   setup_wns_ps   setup_tns_ps    hold_wns_ps    hold_tns_ps
   func   slow           -299.4       -12061.6          -14.8          -71.3
   func   fast            133.1            0.0           -2.4           -9.4
   shift  slow           3646.5            0.0           27.9            0.0
   shift  fast           3760.5            0.0            1.8            0.0
   FLAT FAIL

Hold improved at both corners in both modes (run 049: -9.0 and -32.6 ps in
func, -20.4 ps in shift at the fast corner); shift now passes. The worst
setup path is the same kind as run 049's: lane 2's fragment station into
lane 2's payload through the lane's input hold cell, now 826.8 ps
(``frag_data[102]``), and 92 ps worse since the ECO moved lane 2's clock
earlier. Traced in run 049's databases (a session of its own on the
routed top and one on the lane):

* In the lane alone the cell takes 161.6 ps at 22.7 ps of input slew. In
  flat timing a BUFx3 of the top drives 66.2 fF through 302.7 ps of wire,
  and the cell's input sees 901.5 ps of slew.
* The top's own timing on the lane's slow view sees that slew too (932.6
  ps at ``u_lane2/frag_data[223]``), but the view's setup at that pin is a
  single value (29.7 ps), not a table of input slew, and the pin carries
  no ``max_transition``, so neither the top's repairs nor sign-off's
  electrical check hold it. 300 of the 2,448 lane input pins saw more
  than 320 ps, up to 1.0 ns.
* ``set_max_transition`` on a block's pins is refused (``STA-0100``), so
  the limit goes into the view: every input pin gets 320 ps less the slew
  that the lane's own wire adds to its loads (270 to 319 ps; 40e998b).
  A top built on those views will buffer to it; none has been built yet.
* Placement sets the wire: the bus-plan check finds 392 of the 535
  registers of L2's fragment station outside their planned region, up to
  169.1 um away.

``scripts/scan_shift_sim rxp_top --db FOLDER/11_final.odb``: SCAN PASS,
60,758 of 60,758 scan flops in 20 chains.

``scripts/netlist_latency --db FOLDER/11_final.odb`` with lane 044: LATENCY
PASS, fragment header to AXI write request 9 cycles (limit 18), wheel tick
to completion record 12 cycles (limit 14); 99,228 top cells.

``scripts/bus_plan/check_bus_plan.py`` on the routed top with run 046's
global route: BUS PLAN FAIL, 89 misses, all station registers outside
their regions (the same count as run 049); the cut use is within the plan
at every cut.

Next
----

* The top's ECO stage: time the repairs on wires. A second round on the
  stage's own routed and extracted database would see the new repeaters'
  loads; their sizes and the 30 setup endpoints are then a small change.
* The flow's ECO stage after it: its second round was stopped (run 050).
* Rebuild the top on the lane views with input slew limits (40e998b), and
  hold L2's fragment station in its planned region, which shortens the
  wires into lane 2 that flat timing fails on.
* The output setup of the merge read slot into ``axi_awaddr``.
