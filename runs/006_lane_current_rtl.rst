Lane placement with the current RTL
===================================

The lane RTL was revised after run 003: its outputs no longer depend on
``core_rst_n`` through logic, and the state stage is shorter. The flow and
the floorplan are unchanged.

::

   Scan swap: 11027 flops of 11027 to SDFH, 0 without a scan twin
   Scan chain 1 on core_clk: 2757 flops, inverting
   Placed: worst setup 1.3 ps, TNS 0.0 ps, worst hold -10.1 ps, 32642 cells, 52.0% utilization

The worst path now starts at ``core_rst_n``, which has half the period
outside the lane, and meets timing with 1.3 ps to spare.

=====================  ===========  ===========
Figure                 Run 003      This run
=====================  ===========  ===========
cells at synthesis     39,799       33,819
flops                  11,681       11,027
cells after placement  40,177       32,642
worst setup (ps)       -130.9       +1.3
TNS (ps)               -98,056      0
SLVT share             12.2%        8.8%
cell area (um2)        7,028        6,164
utilization            59.3%        52.0%
GPL overflow           0.192        0.098
=====================  ===========  ===========

At 54% the core would be about 15,600 um2 (130 x 121.6 um, with the two
0.54-um margins). The outline stays at 130 x 125 um until RTL freeze.
Hold (-10.1 ps) is read on ideal clocks, before the tree.
