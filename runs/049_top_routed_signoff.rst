Top: the routed top of run 047 judged as it stands
==================================================

Run 047's routed database, with no ECO (run 048's stage stopped in its
route), was taken to final files and GDS in a folder of its own and judged
by a whole sign-off run with lane 044, whose views it was built on::

   LEVEL=rxp_top STAGE=11_final PREVIOUS_DB=<run 047's 10_route.odb> openroad ... flow/scripts/11_final.tcl
   (GDS: the flow Makefile's 11_final.gds recipe, by hand in that folder)
   signoff run signoff/rxp_top.toml -j 12 -D top=FOLDER --out OUT

It is the first sign-off run of a top on the 126.36-um lanes.

Whole run
---------

The run took 48 minutes at 12 threads (drc 13 minutes of it, on 337 of
1,683 windows)::

   FAIL  grid         6 of 7 items passed
           fail pins: 2500 supply pins are on no net of their kind (global_connect ties cells that were added late): hold_pin_8_cts_0/VDD, ...
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 117 pins over; worst _087261_/Y 0.4312 ns (at most 0.32), _087130_/Y 0.4275 ns
           fail slew/func/TT: 12 pins over; worst _071100_/A 0.3254 ns (at most 0.32)
           fail slew/func/FF: 23 pins over; worst _071100_/A 0.3362 ns (at most 0.32)
           (the same in shift; capacitance and port_buffers pass)
   FAIL  slack        37 of 45 items passed
           fail setup/func/SS: -0.076961 ns, u_lane2/out_data[364] to g_lane[2].u_out_station.g_entry[1].data[364]$_DFF_P_/D; 812 of 41616 endpoints miss, by 12.88 ns in all
           fail output_setup/func/SS: -0.027125 ns, u_merge.read_slot[12]$_SDFF_PN0_/QN to axi_wdata[432]; 75 of 894 endpoints miss
           fail hold/func/SS: -0.008966 ns, u_parser.bus_data[429]$_DFF_P_/QN to g_lane[0].u_frag_station.out_data[429]$_DFF_P_/D; 9 endpoints miss
           fail hold/func/TT: -0.003427 ns, axi_wready to u_merge.aw_pending$_SDFF_PN0_/D; 1 endpoint misses
           fail hold/func/FF: -0.023167 ns, g_lane[2].u_ctl_station.out_data[63]$_DFF_P_/QN to u_lane2/ctl_msg[5]; 39 endpoints miss
   ERROR ir           0 of 1 items passed
           error run: the current of hold_pin_8_cts_0, hold_pin_8_cts_1, hold_pin_8_cts_2 and 1247 more cannot be counted, since their supply pins are on no supply net
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   FAIL  clocks       14 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.065794 ns (at most 0.04715), u_merge.g_entry[0].addr[9]$_DFF_P_/CLK at 0.6996, mean 0.7654; 1 of 2286 port registers over
           fail port_skew/func/TT/core_clk: 0.053417 ns (at most 0.04715); 1 of 2286 port registers over
           slew/func/TT: 58.66 ps (at most 60), 0 of 18992 pins over
   FAIL  drc          3 of 4 items passed
           fail rule/V7.AUX.1: 54 of 'V7 must be inside M7 and M8' at (120.37, 270.93) in rxp_top, (120.45, 270.93) in rxp_top, (120.53, 270.93) in rxp_top and 51 more
   PASS  levels       1 of 1 items passed
   FAIL  record       10 of 18 items passed
           (the figures recorded are run 020's: setup -0.0115 ns, power 83.6 mW, ...)
   figures: synth_cells=75323 die_area_um2=1.6352e+05 cell_area_um2=15035 wire_length_um=1.1591e+06 power_mw=253.59
            setup_slack_ns=-0.076961 hold_slack_ns=-0.023167 timed_endpoints=85108
   SIGNOFF FAIL rxp_top (not signed off): 23 passed; failed: grid, ir, drc, slack, clocks, electrical, record

Closed against run 020: lvs (run 020: 6 shorts at the lanes' edges),
macros (12 LEF differences), the port buffers (40 ports), levels (lane 018
had no recorded run), and the clock slew at TT (run 020: 107 pins over,
323.5 ps; now 58.7 ps). Port skew is down from 84.3 to 65.8 ps, with one
register over: ``u_merge.g_entry[0].addr[9]``, the leaf that the ECO plan
gives two buffers. The figures were not recorded (``--record``): this run
is not a ``make`` build, and the record check lists the difference from
run 020's figures.

The drc markers stand in one row at y 270.93 um from x 120.37 um, that is
0.4 um inside the south edge of the third lane of the column and 6 um from
its east edge, where the top's M7 meets M8 above the lane; they were not
read further.

The slack misses are the ones that the ECO stage's planning session read
on the same database (run 047): sign-off's -76.96 ps on
``u_lane2/out_data[364]`` is that session's -77.0 ps, and its hold
-23.2 ps at the fast corner is the session's too. So the project's
extraction and the sign-off's agree on this top to 0.1 ps.

Supply pins of held cells
-------------------------

``grid`` failed on 2,500 supply pins on no net, and ``ir`` could not count
the current of 1,250 cells: the delay cells at data pins of the tree and
global-route stages (``hold_pin_8_cts_*``, ``hold_pin_9_grt_*``). They are
held dont_touch, and ``global_connect`` leaves dont_touch cells alone, so
their VDD and VSS pins were never tied. Their rails meet the row rails by
abutment, so only the logical connection was missing. The lane has no such
cell without a supply (its sign-off passed ``grid``).

The final database was patched in a copy (hold lifted, ``global_connect``,
hold restored, database and netlists written again) and the two groups run
again on it, each with its own output folder::

   PASS  grid         7 of 7 items passed, 223 s
   PASS  lvs          7 of 7 items passed, 557 s
   PASS  ir           2 of 2 items passed, 896 s
           drop/VDD: 1.1293 % (at most 2), 7.9 mV at sram_0_delay_11_1 (159.732, 503.01)
           drop/VSS: 1.4536 % (at most 2), 10.2 mV at port_leaf_27 (133.326, 4.86)

The top's ECO stage now does the same before it writes its database
(9463c07). The flow's other stages still call ``global_connect`` with the
hold in place; they are shared with the lane, whose stamps they are in.

Flat timing
-----------

``scripts/flat_timing`` on the patched copy with lane 044 (figures in ps)::

   mode   corner   setup_wns_ps   setup_tns_ps    hold_wns_ps    hold_tns_ps
   func   slow           -175.4       -18011.5           -9.0          -49.8
   func   fast            130.3            0.0          -32.6        -2054.6
   shift  slow           3637.5            0.0            3.7            0.0
   shift  fast           3753.9            0.0          -20.4          -86.3

The worst flat path is not one that the top's timing on the lane's views
shows: lane 2's fragment station (``g_lane[2].u_frag_station.out_data[223]``)
into lane 2's payload entry, through the lane's input hold cell
``u_lane2/input_hold_frag_data_223_`` (HB4xp67, 750.7 ps) and its port
buffer (BUFx4, 105.5 ps). The view-based sign-off reads +138.5 ps of setup
into lane 2 on that side. The lane's clock pin 134 ps late moves the
capture later in both analyses alike, so the 314-ps difference lies in the
lane's input side as its slow view models it (the HB4 cell's delay at the
input slew that the top's wire gives it), which was not traced here.

Scan flush and latency
----------------------

``scripts/scan_shift_sim rxp_top`` on the patched copy: SCAN PASS, 60,758
of 60,758 scan flops in 20 chains, each bit checked.

``scripts/netlist_latency`` on the patched copy's netlist with lane 044's:
LATENCY PASS, fragment header to AXI write request 9 cycles (limit 18),
wheel tick to completion record 12 cycles (limit 14).

Next
----

* The top's ECO stage: find why the router gives the completion flop's
  scan enable pin no access point (the stage now writes its database when
  the route stops), then route it; its plan already takes lane 2's pin
  95 ps earlier and the early axi leaves later.
* Slew: 117 pins over 0.32 ns at the slow corner (worst 0.431 ns), which
  the ECO stage's slew repair (10% margin) is meant to take.
* drc: the 54 V7.AUX.1 markers in one row above the third lane.
* Flat setup into lane 2's payload through its input hold cell (-175.4 ps).
* The supply pins of held cells in the shared stages, at the lane's next
  rebuild.
