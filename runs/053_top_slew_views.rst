Top: rebuilt by make on the lane views with input slew limits
=============================================================

The top was built by ``make`` (``rxp_top-10_route``, 12 threads) from
8dac493 on views of lane 044 written again from its final database by
the view script of 40e998b, which gives every lane input pin a
``max_transition`` of 320 ps less the lane's own wire (270 to 319 ps).
The views took 3 minutes, synthesis and the floorplan stages 6.

Why
---

On run 047's routed top, 300 of the 2,448 lane input pins saw more than
320 ps of slew, up to 1.0 ns, and flat timing of run 051 read -299.4 ps
setup through lane 2's input hold cell, which the views as built hid
from the top's repairs and its sign-off (see run 051). With the limit on
the pins, the top's slew repair sees each lane input.

Placement
---------

::

   Placed: worst setup -13.2 ps, TNS -68.0 ps, worst hold -48.5 ps, 78178 cells, 29.1% utilization

Run 046 on the views without the limit placed at -137.1 ps (TNS -837.4
ps, 77,687 cells). The bus-plan check on the placement
(``check_bus_plan.py --placed``) reads 29 station misses, as in runs 031,
042 and 046; L2's ``frag_`` station has 434 of its 535 registers outside
its region (up to 166.9 um), its ``out_`` station 918 of 1,164 (163.8
um).

Tree stage
----------

::

   Clock tree by query: 8 trunk stations, 26 taps, 757 delay cells
   Port register offsets, slow corner: core mean 766.5 ps; port registers ingress -0.4 to +30.3 ps, axi -26.9 to +16.1 ps, completion -18.1 to +22.5 ps
   Hold at data pins: 1075 delay cells, 295 resized, worst hold -27.6 ps
   Clock tree: worst setup 0.0 ps, TNS 0.0 ps, worst hold -27.1 ps

Against run 046 (+0.2 / -13.7 ps; axi -52.5 to +11.2 ps), the axi group
now lies within 27 ps of the mean. The ingress group did not take its
20-ps lead again (-0.4 to +30.3 ps).

Global route, first run
-----------------------

The first route had no overflow (30.04% usage). Setup repair started at
-57.3 ps on 697 endpoints and resized 764 instances (751 to a faster
flavour). Hold repair then found 2,906 endpoints and stopped at the first
of them::

   [INFO RSZ-0046] Found 2906 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -40.515 | -9898.570 | g_lane[2].u_frag_station.out_data[245]$_DFF_P_/SI
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'hold18606/Y'.
   [WARNING FLW-0141] hold repair stopped (RSZ-3009); delay cells at data pins take the rest
   Hold at data pins: 3070 delay cells, 3151 resized, worst hold -20.0 ps

``hold18606`` is a delay cell of the tree stage whose loads are all held
delay cells, so the repair finds no load to buffer (as at an ingress input
buffer in run 042). The delay cells at data pins took every endpoint
(run 046: 243 cells and 395 resized). The second setup repair, from
-31.8 ps, then stopped in the router's pin access during its parasitic
update::

   [ERROR DRT-9419] Inst _067221_ not found in insts_set_
   [WARNING EST-0165] Exception during parasitic update: DRT-9419.
   Error: 9_grt.tcl, 96 DRT-9419

The stage wrote no database. Its log is kept outside the repository.

Fix
---

A hold repair that stops with RSZ-3009 now holds the stopping driver's
net (``set_dont_touch``) and runs again, up to ``HOLD_REPAIR_ATTEMPTS``
(20) times; the nets are freed after it (f61dc72). The change is in the
global-route stage script, which the lane's flow shares, so ``make``
rebuilt the lane from its global route on: its global route gave run
044's figures (+10.0 ps setup, +10.1 ps hold, no overflow, no delay cell
at data pins), and its detailed route was run again.

The retries hold the stopping net and move on, but each attempt stopped on
another driver (``hold18606``, ``hold18581``, ``hold18568``, ``hold18563``,
``hold18599``, ...: a trial of the stage by hand at 3 threads). Each is a
hold buffer of the tree stage (HB4xp67) whose one load is a held delay
cell at a data pin (``hold_pin_8_cts_*``, HB1xp67). The tree-stage
database has 949 such nets, all of them driving only held delay cells.
The top's global-route stage now runs the shared script inside one of its
own (``9_grt_rxp_top.tcl``, 7035354), whose hold repair frees the held
delay cells for its length and holds them again after it, so that the
lane's stage and its stamp stay as they are.

The trial by hand of f61dc72's stage script (3 threads, outside ``make``)
held 11 nets in turn; the twelfth repair ran to its end::

   [INFO RSZ-0046] Found 2854 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12 hold buffers.
   Hold at data pins: 14 delay cells, 359 resized, worst hold 10.0 ps
   Global route: worst setup -17.7 ps, TNS -33.3 ps, worst hold -5.9 ps, 0 overflowing edges

The stage completed in 1 h 24 min, with no DRT-9419. Its database is not
used further: the stage by ``make`` runs the script of 7035354.

Global route by make
--------------------

The stage by ``make`` from 7035354 (12 threads, 1 h 14 min) ran one hold
repair, with no RSZ-3009::

   Hold repair with 1075 delay cells at data pins freed
   [INFO RSZ-0046] Found 2906 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   Hold at data pins: 14 delay cells, 359 resized, worst hold 10.0 ps
   Repairing 13 slew violations after the incremental route
   Global route: worst setup -17.1 ps, TNS -38.4 ps, worst hold -6.6 ps, 0 overflowing edges

The estimator warned 32 times of a missing route to a freed delay cell
that the hold repair had resized (EST-0026), before the incremental
route gave those nets their routes. The stage's report lists no slew,
capacitance or fanout violator, the lane input pins with their new limits
among them.

=====================================  ===================  ===================
Endpoint (global route, estimate)      slack                path
=====================================  ===================  ===================
``g_lane[3].u_ctl_mux.ctl_msg[3]``     -17.1 ps setup       lane 3's wheel walk bits into its control mux
``g_lane[1].u_wheel.u_ram.u_ram``      -12.9 ps setup       lane 1's wheel write bit into its SRAM
``u_parser.bus_data[434]``             -6.6 ps hold (fast)  ``ing_data[434]``
``u_parser.ing_ready_q``               -4.2 ps hold (fast)  ``ing_header[1]``
=====================================  ===================  ===================

Against run 046 (-2.0 ps setup, -11.1 ps hold, 243 delay cells at data
pins and 395 resized) setup is 15 ps worse and hold 4.5 ps better. The
detailed route began at once and was still running when this record was
written; the session ended before it, so this run has no routed figures.
