Lane on the revised RTL, with less M2 and M3 in global routing
==============================================================

This run takes the lane from synthesis on the RTL of commit 10874f0
(revolution stamp, ``ctl_accept``), with the scan order by clock leaf and
the bank gaps of runs 014 and 015, at 8 threads (6 to global route). Global
routing now takes half of M2's capacity and 40% of M3's off, and 15 to 20%
of M4 to M6's (``ROUTING_LAYER_ADJUSTMENTS``), so that long wires go up.

====================================  ===========  ===========
Figure                                Run 015      This run
====================================  ===========  ===========
cells at synthesis                    32,214       32,330
placed, worst setup slow (ps)         +56.0        +48.0
placed utilization                    51.1%        51.0%
tree, worst setup slow (ps)           +10.5        +12.0
tree, worst hold fast (ps)            +9.8         +6.7
global route demand M2 / M3           45% / 53%    55% / 60%
global route demand M4 / M5 / M6      28 / 25 / 17%  37 / 32 / 18%
global route, setup slow (ps)         +9.5         -34.6
global route, TNS (ps)                0            -174.3
global route, hold fast (ps)          +2.4         +4.1
router markers after the first pass   15,112       13,229
====================================  ===========  ===========

Demand is given against the derated capacity, so the lower layers read
fuller although they carry less wire: M2 and M3 fell from 121k and 217k
to 97k and 189k global-route units, and M4 and M5 rose by about a third.

Global route repair reached +11.6 ps, and legalization after it (cells
moved up to 11.8 um) left -34.6 ps on four paths from the access stage's
operation register through the forwarding compare to ``u_st_word`` and
``u_st_data``::

   Startpoint: ac_op[28]$_DFFE_PP_
   Endpoint: u_st_word.q[49]$_DFF_P_          -34.6   slack (VIOLATED)

Detailed route
--------------

The router converged to no markers in 27 passes and 90 minutes at 8
threads, the first three passes taking 17, 26 and 19 minutes::

   13229 2087 1577 118 84 80 79 79 39 39 39 29 29 29 29 12 28 26 26 18 18 8 7 7 9 9 0

The stage then stopped without its database: its script had been edited
while it ran, and OpenROAD reads a script as it goes. It was run again from
the same global route at the same thread count and ended with no markers
after 83 minutes.

ECO stage
---------

On the extracted routed database the lane reads -22.6 ps setup and +5.1 ps
hold::

   Routed: worst setup -22.6 ps, worst hold 5.1 ps
   [INFO RSZ-0094] Found 11 endpoints with setup violations.
   [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT

Repair needed only six threshold swaps, but the ECO stage's incremental
route then reported 909,462 markers at 70% of its first pass, so the stage
as written is wrong for this case and was stopped. A swap between
threshold flavours keeps the cell's footprint and pins and needs no new
routing, so the stage must skip the reroute when no net's pins changed;
why the incremental route fell apart is not yet known. The final stage,
GDS, views and the sign-off run of the lane were not reached. The figures
rest on the typical-only SRAM models and are estimates.
