Lane: global and detailed route again by make, and a whole sign-off run
======================================================================

f61dc72 changed the global-route stage script, which both levels share,
so ``make`` (12 threads, on the way to the top's global route) built the
lane again from its global route on. Nothing else in the lane's inputs
had changed since run 044.

::

   Global route: worst setup 10.0 ps, TNS 0.0 ps, worst hold 10.1 ps, 0 overflowing edges
   [INFO DRT-0267] cpu time = 15:30:06, elapsed time = 01:29:50, memory = 16211.03 (MB), peak = 19170.47 (MB)
   Detailed route: 0 router markers
   Routed: worst setup -16.0 ps, worst hold 4.3 ps
   ECO: setup -16.0 to 6.3 ps, hold 4.3 to 4.3 ps, 6 threshold swaps, 0 nets rerouted, 0 router markers
   Final: worst setup 6.3 ps, TNS 0.0 ps, worst hold 4.3 ps

The global-route database differed from the one before in 164 bytes (as
once before; see the README), so the detailed route ran again: its
first passes ended on run 044's counts (17,953, 3,668, 3,066), and it
reached no marker in 1 h 30 min at 12 threads (run 044: 1 h 49 min at
10), at a peak of 19.2 GB. Every later figure is run 044's. The views
written from it left the top's stamps of synthesis to the tree stage as
they were, so their content is the same as before.

A whole sign-off run of this build (``signoff run
signoff/rxp_lane.toml -j 3``, 38 minutes at 3 threads)::

   figures: setup_slack_ns=0.007054 hold_slack_ns=0.004309 cell_area_um2=7101.7 power_mw=41.069 port_skew_ns=0.03626
   SIGNOFF PASS rxp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All figures equal run 044's. The top's own global-route stage now runs
inside a script of its own (7035354), so that a change for the top
leaves the lane's stage alone.
