Top: rebuilt by make on lane 044's final views, with the port leaves
====================================================================

The top was built by ``make`` from 3a17ba2 (the tree stage of run 045) at
12 threads, on the final views of lane 044, written one corner a session.
Synthesis and the floorplan stages took about 3 minutes, placement 24
and the tree stage 27.

Placement::

   Placed: worst setup -137.1 ps, TNS -837.4 ps, worst hold -49.7 ps, 77687 cells, 29.0% utilization

The worst placed paths run from lane 3's control message head into the
control muxes' ``head_ready`` of lanes 2, 3 and 1 (-137.1, -127.3 and
-100.7 ps; ideal clocks). Run 042 on lane 041's views placed at -60.4 ps
on a different path, and its global route read -42.3 ps on the same
``head_ready`` endpoints before repair.

Tree stage
----------

Eleven clock gates took ICGx2 or ICGx3 (lane 1's control gate 396 to
164 ps of slew at its root). The lanes' clock pins came within 10 ps of
their 437.9-ps target. After the leaf split the port leaves were closed
up once more::

   After the leaf split, slow corner: core mean 778.3 ps; port registers ingress -15.7 to +18.3 ps, axi -52.1 to +11.5 ps, completion -31.6 to +7.9 ps
   Port leaves of clock_tap_axi_2: 103 leaves from 771.7 to 840.4 ps, 5 delay cells
   Port leaves of clock_tap_ingress_2: 46 leaves from 811.2 to 847.8 ps, 19 delay cells
   Port register offsets, fast corner: core mean 473.5 ps; port registers ingress -14.3 to +5.1 ps, axi -40.3 to +10.4 ps, completion -13.9 to +13.7 ps
   Port register offsets, slow corner: core mean 778.6 ps; port registers ingress -15.7 to +17.9 ps, axi -52.5 to +11.2 ps, completion -13.1 to +7.5 ps

Two things fall short. The axi group keeps leaves 52.5 ps ahead of the
mean at the slow corner, over the 47 ps that sign-off allows: the step
delays only a buffer that drives registers alone, and most of the early
axi leaves hang on buffers that also drive further buffers. The ingress
group did not take its 20 ps lead: its latest leaf already lay past the
target less 20 ps, and the balance only adds delay, so the lead moved
nothing; its leaves spread from -15.7 to +17.9 ps at the slow corner. The
run 045 top, on lane 044's global-route views, had come out 13 to 29 ps
ahead, so the lead depends on where the lane target puts the insertion.

Repairs::

   07:41:29 after setup repair: setup -29.9 ps, TNS -92.9 ps, hold -72.9 ps
   07:49:27 after hold repair: setup -29.9 ps, TNS -107.3 ps, hold -50.6 ps
   Hold at data pins: 1007 delay cells, 210 resized, worst hold -13.9 ps
   07:54:11 after second setup repair: setup 10.0 ps, TNS 0.0 ps, hold -13.9 ps
   Clock tree: worst setup 0.2 ps, TNS 0.0 ps, worst hold -13.7 ps

The hold misses left are input paths through logic at the fast corner:
``ing_header[1]`` into the parser's ``ing_ready_q`` (-13.7 ps),
``axi_awready`` into the merge unit's ``aw_pending`` (-13.1 ps) and
``axi_bvalid`` into ``b_valid`` (-2.6 ps); 81 data pins were left by the
hold step for want of setup margin (FLW-0125). The pin row's fullest
10-um square is 91% filled (574 cells, 249 of them delay cells), the same
as in run 045.

A partial placement blockage over the pin row (``create_blockage
-max_density 30``, 10 um deep along the spine's south edge) was tried in
the second checkout: the detailed placer's check counted the 115 tap
cells under it as out of rows (DPL-0004, then DPL-0033), and placement
stopped. It is not in the flow.

The bus-plan check on this placement (``check_bus_plan.py --placed``)
reads 29 station misses, the count of runs 031 and 042 (L2's ``out_``
station 908 registers outside its region, ``whl_`` stations of L0, L1 and
L3, 15 of the parser's 538 pin registers).

Global route
------------

The stage took 38 minutes at 12 threads. The first route had no overflow
(29.8% usage), so no whole reroute followed::

   [INFO RSZ-0046] Found 1777 endpoints with hold violations.
   Hold at data pins: 243 delay cells, 395 resized, worst hold 4.0 ps
   Global route: worst setup -2.0 ps, TNS -3.1 ps, worst hold -11.1 ps, 0 overflowing edges

The worst setup path is ``ing_data[437]`` into the parser's bus register
(-2.0 ps, slow corner), the worst hold ``ing_data[345]`` into the same
register (-11.1 ps, fast corner): the ingress bits sit between the two,
and the hold step left bus register pins whose setup margin it would have
spent (FLW-0125). The database holds 1,250 delay cells at data pins and
592 at the inputs (run 043: 3,055 and 583), and the pin row's fullest
10-um square is 93% filled (571 cells, 196 of them delay cells).

=============================  ====================  ====================
Figure                         run 043               run 046
=============================  ====================  ====================
lane views                     lane 041, final       lane 044, final
placed setup                   -60.4 ps (run 042)    -137.1 ps
tree stage setup / hold        -6.4 / -24.9 ps       +0.2 / -13.7 ps
                               (run 042)
port registers from the mean   ingress bus register  -52.5 to +17.9 ps
(slow corner)                  +61 ps                (axi early)
delay cells at data pins,      1,968 placed,         243 placed,
global route                   1,682 resized         395 resized
global route setup (TNS)       -8.3 ps (-22.7)       -2.0 ps (-3.1)
global route hold, fast        -17.9 ps              -11.1 ps
overflow                       0 after a whole       0 at the first route
                               reroute at 0.18
fullest 10-um square           92%                   93%
=============================  ====================  ====================

Setup and hold rest on typical-only SRAM models and on the lane's views,
and are estimates. The database is kept for the detailed route; this
session ended before it could start.
