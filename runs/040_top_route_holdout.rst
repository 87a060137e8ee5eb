Top: detailed route of run 039 with the supply vias held out
============================================================

Run 040 is the detailed route of run 039's global route at 12 threads,
with the route stage of 8189cfc: the 5,905 M8-to-M9 via arrays of the
committed grid are taken out of the database before the router and put
back after it (run 038's probes). It is the first detailed route of a top
on the 126.36-um lanes that got past its first pass.

The stall of run 038 did not return: the first pass reached 10% after
37 s (run 038: 62 minutes at 10%). The first pass ended at 23,826
violations after 24 minutes, the second at 3,765 after 35 minutes, and the
third read 3,439 at 60%, 12 minutes in. These figures were read from the
router's progress lines during the run; its log was lost with the build
folder (below).

Memory stood at 36 to 38 GB of the machine's 47 GB through the first three
passes, so nothing else of size ran beside it.

============================  ==================  ==================  ==================
Pass                          run 038 (top)       run 040 (top)       lane, run 037
============================  ==================  ==================  ==================
first pass                    stalled at 10%      23,826, 24 min      12,853
second pass                   not reached         3,765, 35 min       3,126
third pass                    not reached         3,439 at 60%        2,423
============================  ==================  ==================  ==================

The machine was shut down during the third pass, and the build folder with
it: run 040 has no routed database, no ECO stage and no sign-off run. What
it decided is that the held-out supply vias were the whole cause of run
038's stall, and that a top detailed route needs about 1 h of its first two
passes at 12 threads; the lane, at 10 threads, took 1 h 59 min in all.

Next: both levels again from the checkout by ``make`` (the lane of run 037
was built from 03f146f, before the hold step and the tree changes that the
lane also reads), the top's detailed route with the via hold-out, then its
ECO stage, whose incremental route now holds the vias out too and routes a
net again when the router stops with DRT-1231 (0ab1710).
