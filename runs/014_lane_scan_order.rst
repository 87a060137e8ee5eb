Lane: scan order by clock leaf
==============================

Run 013 spent most of its cells on hold repair after the tree: 9,773 of the
10,430 flops had a hold miss before repair and 7,439 delay cells went in.
Nearly all were scan hops. Placement stitched the chains in a snake by
location, so almost every hop went from one leaf buffer to another, and
about 500 hops in each chain went to a leaf that the clock reaches later.

The tree step now orders each chain again once the tree is built
(``restitch.tcl``, called from the tree step). A chain keeps its flops and
its ends at the ports. It visits them one leaf net at a time, nearest flop
first, and moves on to the nearest leaf whose clock arrives no more than
3 ps later than the current one, with a cost of 4 um of distance for each
ps beyond that. This run started from synthesis at 8 threads on the RTL of
commit 0d28d4d.

::

   Scan chain 0: 2607 flops, 5097 um and 710 uphill hops before, 8741 um and 28 after
   [INFO RSZ-0046] Found 3545 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2838 hold buffers.

==============================  ========  ========
Figure                          Run 013   This run
==============================  ========  ========
hold endpoints after the tree   9,773     3,545
hold cells of the tree step     7,439     2,838
cells after the tree            45,520    40,045
tree, worst setup slow (ps)     +10.5     +9.1
tree, worst hold fast (ps)      -2.1      +7.8
global route, setup (ps)        -940.3    -17.5
global route, hold fast (ps)    -168.8    -93.4
==============================  ========  ========

The scan wires grow from about 5,100 um to 8,000 um a chain, which global
routing carried without overflow.

Global route still missed hold by 93 ps, on one clock net::

   160.4  380.8 ^ clkbuf_3_5__f_u_st_word.gated_clk/Y (BUFx12_ASAP7_75t_L)
   clknet_0_u_st_word.gated_clk guides 224 span-sum 364.23 um layers M1 9 M2 9 M3 9 M4 147 M5 50

The tree had put the buffer ``clkbuf_0_u_st_word.gated_clk`` at (75.6, 44.0)
um, in the 2.8-um gap between the two bitmap banks of the east column. Its
eight loads lie within 28 um, but the router took 364 um of wire to get out
of the gap, which is walled in on M1 to M4. Hold repair then kept setup and
added only four cells. Run 015 leaves no row in the gaps.
