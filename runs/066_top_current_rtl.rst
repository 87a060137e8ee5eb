Top: the current RTL by make on the final lane views
====================================================

``make -f flow/Makefile NUM_CORES=12 rxp_top-final`` from d1e2103 built
the top in an empty build folder on run 064's final lane views (the lane
of 13c97cc, whose RTL the top carries; views one corner a session from
``11_final.odb``). It is the build of record for the top of the current
RTL, which holds the core-register read repair (652835f) and the rate
repairs at the top (a159622, 53d4fc4, 7d83334 and 8bdeac7).

Checks on the RTL of this build
-------------------------------

On d1e2103, the function run of ``make ci`` passes (542.9 Gb/s, 9 and 12
cycles, mutants 28 of 30 and 17 of 20 in control, survivors 20, 24, 91,
103 and 107), and ``tests/bench/run.sh lane_rate`` refuses no beat in
the one-lane cases or in-order batches and 6 of 41,940 offered cycles in
sprayed batches (542.9 Gb/s). Each repair's test still fails on a copy
of this RTL with its repair taken out (``tests/bench/run.sh``, one
thread):

- ``command_result`` cleared again on the core reset in
  ``rxp_core_regs``: ``reset_crossing`` fails with "TICK_INTERVAL read
  ending 19.1 ns after core_rst_n fell returned 00000000 without PSLVERR,
  not 00000085".
- The completion unit at two records a lane in place of four (one part of
  the rate repair at the top; the ``out_`` skid's closing record and the
  merge's priority for a full station were not taken out): ``lane_rate``
  fails with "batches in order: ing_ready low for 7 of 42308 offered
  cycles".

Placement and tree stage
------------------------

::

   cells 83567 (synthesis, 21,518 flops)
   Placed: worst setup 15.8 ps, TNS 0.0 ps, worst hold -52.4 ps, 87350 cells, 33.0% utilization
   Clock gates sized up for slew: 24
   Balance round 0: 399 delay cells ... round 3: 0 delay cells
   Clock tree by query: 8 trunk stations, 25 taps, 614 delay cells
   Delay cells ahead of 596 input buffers
   03:24:45 before repair: setup -238.2 ps, TNS -9601.9 ps, hold -81.8 ps
   03:26:39 after setup repair: setup 5.2 ps, TNS 0.0 ps, hold -81.8 ps
   [INFO RSZ-0046] Found 16980 endpoints with hold violations.
   03:34:45 after hold repair: setup 0.3 ps, TNS 0.0 ps, hold -30.3 ps
   Hold at data pins: 300 delay cells, 86 resized, worst hold 1.7 ps
   03:35:28 after second setup repair: setup 10.6 ps, TNS 0.0 ps, hold -17.3 ps
   Clock tree: worst setup 4.0 ps, TNS 0.0 ps, worst hold -16.9 ps

On the final lane views the placed top reads +15.8 ps, against +3.3 ps
on the tree-stage views of the experiment (run 065) and -8.7 ps for the
RTL of 913f172 on lane 055's views (run 056). The placement limit of
the specification is -47 ps. The mean flop arrives at 834.9 ps; the four
lanes' registers sit from -3.7 to +16.2 ps of it. Synthesis to the tree
stage took 45 minutes.

Global route
------------

The first route ended with 43 overflowing edges, most of them a handful
of GCells of no capacity near (196, 145) um, by the completion pair
entries' clock leaves and ``input_hold_axi_awready``. The stage routed
again with every layer adjustment 0.05 lower (``FLW-0146``), and the
second route had none::

   Hold repair with 300 delay cells at data pins freed
   [INFO RSZ-0046] Found 619 endpoints with hold violations.
   Hold at data pins: 18 delay cells, 2 resized, worst hold 8.7 ps
   Global route: worst setup -5.4 ps, TNS -5.4 ps, worst hold -2.3 ps, 0 overflowing edges

The one setup miss (slow corner) runs from
``u_completion.g_queue[0].read_pointer[0]`` through a buffer of fanout
94 to the error flag of the released record,
``u_completion.g_pair[0].held[281]``; the one hold miss (slow corner) is
``ing_header[0]`` into ``u_parser.pin_header[0]``. Run 056 left its global
route at -15.1 ps and -11.2 ps. The stage ended at 04:20, 44 minutes
after the tree stage; detailed route began at once.

An early sign-off run on the placed database (``signoff run
signoff/rxp_top.toml --early build/flow/rxp_top/7_place.odb``, ideal
clocks, no parasitics) passes lock, placement (taps), exceptions,
constrained and sdc (95,225 timed endpoints, 18 exceptions); its verdict
is SIGNOFF PARTIAL, as every early run's is.

Detailed route
--------------

At 12 threads beside the lane's sign-off run and the function checks
above, the router's first pass ended with 42,445 markers after 29
minutes (35.4 GB peak), its second with 7,155 after 49 more and its
third with 5,141 at 06:11, 1 h 51 min after the route began. The fourth
pass was running at this landing, which ends the run, so this run
has no routed figure. ``make -f flow/Makefile NUM_CORES=12
rxp_top-final`` goes on from ``9_grt.odb`` where the build folder
survives (the stamps hash content), and otherwise rebuilds the top from
synthesis in about 1 h 25 min to global route; after detailed route come
the top's ECO stage (10_top_eco), the flow's ECO stage, final files and
GDS.
