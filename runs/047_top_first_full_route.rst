Top: the first detailed route on the 126.36-um lanes, and its clock read back
=============================================================================

Run 046's global-route database (the top built by ``make`` from 3a17ba2 on
lane 044's final views) was routed by ``make`` at 12 threads, from a
checkout whose flow scripts for the route stage are those of 3a17ba2.

Detailed route
--------------

The first pass ended at 34,062 markers (run 043: 35,729), the second at
4,900 (5,680), the third at 3,528 and the fourth at 173. The route reached
no marker in its seventeenth pass::

   [INFO DRT-0199]   Number of violations = 34062.     (pass 0, 25 min)
   [INFO DRT-0199]   Number of violations = 4900.      (pass 1, 33 min)
   [INFO DRT-0199]   Number of violations = 3528.      (pass 2, 23 min)
   [INFO DRT-0199]   Number of violations = 173.       (pass 3, 12 min)
   ...
   [INFO DRT-0199]   Number of violations = 0.         (pass 17)
   [INFO DRT-0267] cpu time = 18:27:14, elapsed time = 01:43:52, memory = 33595.07 (MB), peak = 38359.38 (MB)
   Total wire length = 1159065 um.
   Total number of vias = 1071102.
   Detailed route: 0 router markers

The whole stage, with reading, pin access and fill, took 1 h 53 min
(08:56 to 10:49). The supply vias above M7 (5,905) were held out and put
back, as since run 040. Runs 040 and 043 had each been cut off in their
third pass; this one's third pass took 23 min (run 043: 88 min for its
second), with 243 delay cells at data pins and 395 resized at global
route (run 043: 1,968 and 1,682).

Timing read back
----------------

The routed database, extracted by the planning session of the top's new
ECO stage (``10_top_eco``, OpenRCX with the platform's rules), reads::

   Routed: worst setup -77.0 ps, worst hold -23.2 ps
   Routed port registers, slow corner: mean 814.7 ps; ing_* -40.6 to -3.6 ps, axi_* -70.5 to +15.7 ps, cpl_* -17.5 to +9.5 ps
   Routed port registers, fast corner: mean 441.0 ps; ing_* -23.9 to -4.9 ps, axi_* -42.6 to +12.4 ps, cpl_* -13.1 to +15.7 ps

TNS at the slow corner is -15,284 ps. At global route the same database
read -2.0 ps and -11.1 ps. The worst setup endpoints are lane 2's and lane
3's output station entries (``g_lane[2].u_out_station.g_entry[1].data[364]``,
-77.0 ps) and the merge unit's entry data (``u_merge.g_entry[0].data[510]``,
-74.0 ps). The worst path::

   lane_2_repeater_1/Y (BUFx12)    63.6   111.7
   lane_2_repeater_2/Y (BUFx12)   143.7   255.4
   lane_2_repeater_3/Y (BUFx12)   110.2   365.6
   lane_2_delay_0_0 .. 4_0          5 cells, 158.0 ps
   u_lane2/core_clk                        557.7
   u_lane2/out_data[364]          840.1  1397.8
   hold21279/Y (HB4xp67_R)        262.9  1660.7   (slew 326.2 ps, 13.8 fF)
   ..._DFF_P_/D                           1674.1   required 1597.2, slack -77.0

Two causes stand out:

* Lane 2's clock pin arrives 134 ps after its target. The target is the
  core mean less the lane's own tree (390.6 ps, ``max_clock_tree_path``
  of the slow view): 424.1 ps. The tree stage set the pin on its target
  with placement parasitics and the clock wire at M5's resistance; routed
  and extracted, the long hops of lane 2's feed (``lane_2_repeater_1`` to
  ``_3``, 140 to 165 um each, one with 50 um on M3) take 110 to 144 ps
  each. Lane 0 comes 36 ps late, lane 1 8 ps, lane 3 30 ps.
* A hold cell of the global route (HB4xp67) drives two station entries
  through 14 fF of routed wire, with 326 ps of slew (0.32 ns allowed).

For each lane, the worst slack on its side at the slow corner (setup) and
fast corner (hold), in ps:

========  ==============  =============  ================  ===============
Lane      setup into      hold into      setup out of      hold out of
========  ==============  =============  ================  ===============
0         +115.6          +41.4          -13.2             +18.8
1         +92.8           +43.3          -10.6             +19.6
2         +138.5          -23.2          -77.0             +60.9
3         +96.5           +49.4          -64.8             +28.6
========  ==============  =============  ================  ===============

Moving lane 2's pin earlier by X ps adds X to the setup out of it and to
the hold into it, and takes X from the other two; the hold out of it
bounds X at about 61 ps before hold repair.

The axi port registers sit 70.5 ps ahead of the mean at the slow corner,
further than the tree stage's placement estimate (52.5 ps).

Fix
---

A stage of the top's own, ``10_top_eco``, between the detailed route and
the ECO stage, works on the routed database with the parasitics of its
planning session:

* each lane clock pin later than its target loses delay cells of its
  feed, nearest the pin first, none past the target: lane 0 one cell
  (23.3 ps), lane 2 four (94.8 ps), lane 3 one (23.6 ps);
* port registers more than 30 ps ahead of the mean get a chain of BUFx12
  of their own on their leaf: one leaf of the parser's ingress bus
  register and four of the merge unit's entry 0 (the axi group);
* then slew repair (10% margin), setup repair, hold repair at a 5-ps
  margin with RSZ-3009 caught, delay cells at data pins, and setup repair
  again, before one incremental global and detailed route.

Its result is in run 048.
