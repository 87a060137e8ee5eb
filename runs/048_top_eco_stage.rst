Top: the top's own ECO stage on run 047's routed database
=========================================================

The stage ``10_top_eco`` (commits 43dbfb6 to 6bef499) was run by ``make``
at 12 threads on run 047's routed database. A first run, with the port
clocks and hold repair only, was stopped by hand in its route once its
planning session had shown lane 2's clock pin 134 ps late (run 047). Two
runs of the whole stage (49e70f6 and 6bef499) each stopped in the
incremental detailed route. There is no database after it.

Plan (from the stage's own extraction of the routed database)::

   Block pin u_lane0: +36.1 ps from its target 424.1 ps, 1 delay cells (23.3 ps) out
   Block pin u_lane1: +8.2 ps from its target 424.1 ps, 0 delay cells (0.0 ps) out
   Block pin u_lane2: +133.6 ps from its target 424.1 ps, 4 delay cells (94.8 ps) out
   Block pin u_lane3: +30.4 ps from its target 424.1 ps, 1 delay cells (23.6 ps) out
   Leaf clknet_leaf_0_u_parser.pin_clk: 6 port registers behind 1 clock buffers
   Leaf clknet_leaf_51_u_merge.g_entry\[0\].entry_clk: 10 port registers behind 1 clock buffers
   Leaf clknet_leaf_48_u_merge.g_entry\[0\].entry_clk: 7 port registers behind 1 clock buffers
   Leaf clknet_2_0_0_u_merge.g_entry\[0\].entry_clk: 1 port registers behind 2 clock buffers
   Leaf clknet_leaf_49_u_merge.g_entry\[0\].entry_clk: 5 port registers behind 1 clock buffers

Lane 2's fifth delay cell was kept: with it the cells would have taken
more than the lane's 133.6 ps of lateness.

Repairs, on the planning session's SPEF (the changed clock nets without
extracted wires)::

   [INFO RSZ-0034] Found 215 slew violations.          (10% margin)
   [INFO RSZ-0038] Inserted 26 buffers in 147 nets.    (75 resized)
   Hold delay cells on setup paths: 329 swapped to a faster flavour, 17 to a smaller cell
   [INFO RSZ-0094] Found 463 endpoints with setup violations.
   [INFO RSZ-0051] Resized 258 instances: 9 up, 0 up match, 0 down, 249 VT
   [INFO RSZ-0046] Found 71 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Hold at data pins: 10 delay cells, 23 resized, worst hold 5.0 ps
   [INFO RSZ-0098] No setup violations found

The clock changes took the setup misses from 1,000-odd endpoints
(-77.0 ps) to 463, and the repairs left none, at +5.0 ps of hold, by this
estimate. Legalization moved no cell more than 7.9 um.

Incremental route: stopped
--------------------------

The first pass of the incremental detailed route reached 4,239 markers at
60% in about 13 minutes (peak about 40 GB) and stopped::

   [ERROR DRT-1231] Pin u_completion.g_index\[3\].g_slot\[0\].msg\[3\]$_DFF_P_/SE does not have access point

The pin's net (``net15893``) is driven by ``load_slew15894`` (BUFx16f), a
slew buffer of the global route stage, and has 21 pins. Pin access had
reported no standard-cell pin without an access point
(``#stdCellPinNoAp = 0``). The same pin stopped a second run of the stage
(the stage's results up to the route were the same). A route again in the
same session with that net's wires taken off, as the ECO stage does,
restarted from the first route's markers and grew them to 6,766 at 30%;
it was stopped after 18 minutes.

Not known: why the router finds no access point on that pin. The database
of a stopped route is now written (``10_top_eco_failed.odb``, 71f9f66). A
third run of the whole stage at 6 threads (9463c07) stopped at the same
point on the same pin and wrote it. In it the flop, its scan enable net
(the same driver and 21 pins) and every cell within 3 um of it are as in
the routed database: the ECO changed none of them, so the router came to
that pin while routing again around markers of its own, with access
points that its pin access of this session had not given the pin.

Sign-off of the routed database as it stands
--------------------------------------------

With no database after the ECO, run 047's routed database was taken to
final files and GDS as it stands, in a folder of its own (``11_final.tcl``
with ``PREVIOUS_DB`` set to the routed database, then the GDS step of the
flow's Makefile by hand), and judged by a whole sign-off run
(``signoff run signoff/rxp_top.toml -D top=FOLDER``). That is run 049.
