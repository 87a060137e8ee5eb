Lane at STAGING_ENTRIES 2, placed in CI
========================================

``STAGING_ENTRIES`` was set to 2, nearest the planned 21,000 lane cells.
The run is the lane flow of CI on a clean checkout of commit 1b494e0,
which also stores the routing layers (M2 to M6, clock M4 to M6) in the
database before global placement. Floorplan, pins and grid are unchanged.

::

   Placed: worst setup 63.6 ps, TNS 0.0 ps, worst hold -9.4 ps, 30951 cells, 49.4% utilization
   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: hold$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
   PASS scan coverage: 10430 of 10430 scan flops in 4 chains
   PASS database max routing layer

=====================  ===========  ===========
Figure                 Run 006      This run
=====================  ===========  ===========
cells at synthesis     33,819       32,214
flops                  11,027       10,430
cells after placement  32,642       30,951
worst setup (ps)       +1.3         +63.6
TNS (ps)               0            0
SLVT share (placed)    8.8%         7.8%
utilization            52.0%        49.4%
GPL overflow           0.098        0.099
=====================  ===========  ===========

The worst path still starts at ``core_rst_n`` (half the period outside the
lane) and now has 63.6 ps of slack. The gain over run 006 is partly the
smaller staging and partly placement noise on the reset fanout, which
moved by about 100 ps between near-identical runs before. Hold is read on
ideal clocks, before the tree. The lane stays at 130 x 125 um until the
outline is set at RTL freeze.
