Top: the top's ECO stage routed by make
=======================================

The stage ``10_top_eco`` was run by ``make`` (``11_final.gds`` of the top,
12 threads) from e62d2d3 on run 047's routed database, with lane 044's
views, and the flow went on to its ECO stage, which was stopped (see
below). Three changes against run 048:

* The stage's own session only drives. The plan, the ECO and each detailed
  route run in sessions of their own, so that a route (38.4 GB at its
  peak in run 047) never shares memory with a loaded ECO session, and a
  route that stops can be run again from the database written before it
  (fe3a3e8).
* A route that stops on a pin without an access point (DRT-1231) is run
  again with that pin's net unrouted, twice at most; then once with every
  signal wire off and the guides kept (fe3a3e8). ``signoff help closing``
  gives this for an ECO's route on a routed block: the router stops on
  nets that the ECO did not touch, and routes once their wires are off.
* Supply vias whose cuts overhang their own metal are taken out before
  the grid check (e62d2d3): 25 one-row V7 arrays, 14 nm tall, where the
  lane grids' M7 straps end inside a core M8 strap at y 270.92 um, the
  place of run 049's 54 V7.AUX.1 markers. The straps keep their other
  vias; both nets were whole after it in a trial on run 049's database.

Plan and repairs
----------------

The plan and the repairs came out as in run 048, line for line::

   Routed port registers, slow corner: mean 814.7 ps; ing_* -40.6 to -3.6 ps, axi_* -70.5 to +15.7 ps, cpl_* -17.5 to +9.5 ps
   Block pin u_lane0: +36.1 ps from its target 424.1 ps, 1 delay cells (23.3 ps) out
   Block pin u_lane1: +8.2 ps from its target 424.1 ps, 0 delay cells (0.0 ps) out
   Block pin u_lane2: +133.6 ps from its target 424.1 ps, 4 delay cells (94.8 ps) out
   Block pin u_lane3: +30.4 ps from its target 424.1 ps, 1 delay cells (23.6 ps) out
   Routed: worst setup -77.0 ps, worst hold -23.2 ps
   [INFO RSZ-0034] Found 215 slew violations.
   [INFO RSZ-0038] Inserted 26 buffers in 147 nets.
   [INFO RSZ-0094] Found 463 endpoints with setup violations.
   [INFO RSZ-0046] Found 71 endpoints with hold violations.
   Hold at data pins: 10 delay cells, 23 resized, worst hold 5.0 ps
   [INFO RSZ-0098] No setup violations found
   Top ECO: 6 feed delay cells out, 5 leaves, 6 clock buffers, 744 cells new or resized, 1675 nets routed again

The repairs time the changed nets without wires (``EST-0027``: the
session reads the planning session's SPEF, and a net whose pins change
loses its parasitics), so their "no setup miss, +5.0 ps hold" is an
estimate that the route and extraction correct.

Route
-----

====  ===================  ===================================================  ==========
Try   Wires off first      Result                                               Time
====  ===================  ===================================================  ==========
1     none                 DRT-1231 at 60% of the first pass (4,240 markers)    12 min
                           on ``u_completion.g_index[3].g_slot[0].msg[3]/SE``,
                           net ``net15893``, as in run 048
2     ``net15893``         first pass to its end (6,313 markers), second pass   62 min
                           1,343; DRT-1231 in the third pass on
                           ``u_apb.g_entry[7].entry[52]/SE``, net ``net15241``
3     every signal wire    20 passes: 25,004 markers after the first, then      2 h 01 min
      (101,347 nets),      4,216, 3,164, 152 and 65, none after the twentieth;
      guides kept          peak 38.4 GB
====  ===================  ===================================================  ==========

Both pins are scan enables of scan flops, on nets of 20-odd pins driven by
slew buffers of the global route, and neither net was touched by the ECO.
The incremental pin access of a route on a routed database (6,877 pins of
613 unique cells in run 048) leaves such pins that the router reaches while
it reroutes around its own markers; with the net unrouted, the first pin
routed and the router went on until it reached the second.

After the route
---------------

The route session then took out the 25 overhanging supply vias, put back
the 5,905 supply vias above M7, found both nets whole, tied the supply
pins of 1,260 held cells, and extracted the routed database::

   Supply vias whose cuts overhang their metal taken out: 25
   Supply pins of 1260 held cells connected
   Port registers after the ECO, slow corner: mean 813.3 ps; ing_* -28.9 to -2.2 ps, axi_* -26.1 to +17.4 ps, cpl_* -16.9 to +13.5 ps
   Port registers after the ECO, fast corner: mean 440.1 ps; ing_* -18.5 to -3.5 ps, axi_* -21.3 to +12.7 ps, cpl_* -13.1 to +18.9 ps
   Block pin u_lane0: +13.7 ps from its target 422.6 ps
   Block pin u_lane2: +41.2 ps from its target 422.6 ps, 1 delay cells (40.1 ps) out
   Top ECO: setup -77.0 to -242.1 ps, hold -23.2 to 3.3 ps, 0 router markers

=====================================  =========  ===========  ==========================================
Figure (the project's extraction)      Run 047    This run     Note
=====================================  =========  ===========  ==========================================
Setup, slow corner                     -77.0 ps   -242.1 ps    TNS -1,557.7 ps
Hold                                   -23.2 ps   +3.3 ps
Port registers from the mean, slow     -70.5 ps   -28.9 ps     limit 47.15 ps (5% of the period)
Lane 2's clock pin against its target  +133.6 ps  +41.2 ps     lanes 0, 1, 3: +13.7, +9.5, +7.4 ps
Router markers                         0          0
=====================================  =========  ===========  ==========================================

Hold, the port registers and the lane clock pins came where the plan put
them. Setup did not: the worst path (read in a session of its own on the
stage's database and SPEF) runs from ``u_core_regs.pair_valid[0]`` into
lane 1's control mux (``g_lane[1].u_ctl_mux.ctl_arg[17]``) through
``wire32477``, a repeater that the stage's slew repair added, as
HB1xp67, a delay cell. Routed, it drives 31.5 fF at 608.6 ps of slew and
takes 240.8 ps, and the NOR2 after it 282.6 ps::

   2   31.5  608.6  240.8 1579.9 ^ wire32477/Y (HB1xp67_ASAP7_75t_L)
   1    7.5  236.9  282.6 1862.5 v _100483_/Y (NOR2x1_ASAP7_75t_R)
                                 -242.1   slack (VIOLATED)

Cause: the ECO session times with the planning session's SPEF, and a net
whose pins change loses its parasitics; the repairs then time it with no
wire (``EST-0027``, wire load models). They saw no load on the new
repeater's net, so the smallest cell in their list served. The +5.0 ps of
hold and the absence of setup misses that they reported (run 048) rested
on the same blindness. Trying ``estimate_parasitics -global_routing``
ahead of the SPEF, so that changed nets are estimated from the global
route, stops ``repair_design`` with ``EST-0104`` (inconsistent parasitics
state); the global-route estimate alone read -13.1 ps where the SPEF read
-77.0 ps on run 047's database, because it misses the lane feeds' routed
delay.

The flow's ECO stage after it (threshold swaps) took setup to -78.9 ps in
its first round; its second round (buffers and resizing with an
incremental route in the same session) was stopped by hand after 6
minutes for want of time, so ``make`` did not reach final files. Run 051
judges this stage's database, taken to final files by hand.

