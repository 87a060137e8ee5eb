Lane: no rows between stacked banks
===================================

Run 014 lost 93 ps of hold at global route on a clock buffer that the tree
had put in the 2.8-um gap between the two bitmap banks of a column. The
lane's macro halo now reaches 1.4 um above and below each memory
(``MACRO_HALO_Y``), which cuts the two rows in each gap. A placement
blockage over the gaps failed first, because the tap cells still went into
those rows and the legality check after placement stopped on them
(DPL-0033). This run restarted from the macro stage on the netlist of run
014 (RTL of commit 0d28d4d), at 8 threads.

==============================  ========  ========
Figure                          Run 014   This run
==============================  ========  ========
hold cells of the tree step     2,838     1,063
cells after the tree            40,045    39,546
tree, worst setup slow (ps)     +9.1      +10.5
tree, worst hold fast (ps)      +7.8      +9.8
global route, setup (ps)        -17.5     +9.5
global route, hold fast (ps)    -93.4     +2.4
overflowing edges               0         0
==============================  ========  ========

The memories' clocks came out 30 to 44 ps ahead of the mean flop, and one
bank 103 ps ahead, on the nearest tap 55 ps early (``8_cts_sram_offset.rpt``).

Detailed route
--------------

Global routing used M2 and M3 at 45% and 53% of their capacity and M4 to M6
at 17 to 28%. The detailed router's first pass took 16 minutes at 8 threads
and left 15,112 markers, nearly all on M2 and M3::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Recheck             21   2443      0   1753      0    394      0     48      0      3
   Short                0   1490     65    579     27    143     29    101      3     51
   eolKeepOut           0   3525      0    666      0    443      0     48      0     20

Its second pass had not ended after 42 minutes, and the run was stopped,
since the RTL had changed meanwhile (commit 10874f0) and the next run takes
capacity off M2 and M3 in global routing to send long wires higher. The
figures rest on the typical-only SRAM models and are estimates.
