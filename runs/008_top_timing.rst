Top timing: reset copies, one-hot write pointer, scan port 18
=============================================================

Run 007 left the top at -227.2 ps. Three of its worst groups had a cause
that the flow or a small RTL change could remove, and this run takes those
three. The lane views are those of run 006.

Reset synchronizers
-------------------

The RTL gives the host outputs, the ingress ready and each lane their own
``rxp_reset_sync``, but the flattened netlist of run 007 held a single
core-reset flop pair. Every copy has the same D, clock and clear, so Yosys
merged them, and the host valids hung off the tree that also reaches lane 3::

   -227.2  g_lane_reset[3].u_sync.stage2$_DFF_PN0_/QN  cpl_valid
   -203.0  g_lane_reset[3].u_sync.stage2$_DFF_PN0_/QN  axi_wvalid

The top now keeps every synchronizer as a module of its own
(``SYNTH_KEEP_MODULES``). The slang front end names each instance's module
after its path (``rxp_reset_sync$rxp_top.u_core_reset_host``), so the
configuration lists all ten. The netlist holds ten synchronizer modules and
ten instances of them.

Write-pair read pointer
-----------------------

One ``read_pointer`` flop selected 576 bits of AW and W, and 529 endpoints
failed behind it (-201.4 ps to ``axi_wdata[360]``). The pointer is now
one-hot and kept as nine copies, one per 64-bit slice of W and one for AW.
Each copy toggles on its own output, so synthesis cannot merge them, and
all 18 flops (``u_merge.read_select[0]`` to ``[17]``) are in the netlist.
The bench passed 16 of 16 with latencies of 9 and 12 cycles.

Scan chain 18
-------------

Chain 18 covers the northern third of the core-clock flops, around the
wheel, and ended 400 um from its ``scan_out`` on the south edge. The
chain order cannot bring the end of a piece at the north end of the die to
the south edge, so its two ports were moved instead. They join the APB
segment on the west edge, where the bus plan already puts the scan ports.

Result
------

::

   Placed: worst setup -764.6 ps, TNS -63264.6 ps, worst hold -10.0 ps, 74160 cells, 27.6% utilization
   -764.6  u_merge.read_select[6]$_SDFFE_PN1P_  axi_wdata[372]
   -132.1  g_lane[2].u_out_station.read_pointer$_SDFF_PN0_  u_merge.entry_addr[66]$_DFF_P_

=====================  ===========  ===========
Figure                 Run 007      This run
=====================  ===========  ===========
worst setup (ps)       -227.2       -764.6
TNS (ps)               -37,672      -63,265
worst hold (ps)        -10.0        -10.0
cells after placement  73,908       74,160
cell area (um2)        11,929       11,999
utilization            27.4%        27.6%
=====================  ===========  ===========

The synchronizer paths no longer appear among the failing paths. The W
data paths are far worse. Every failing W path starts at a ``read_select``
copy, so the copies and their AND-OR mux were not placed or buffered as
planned. This run is not the new baseline. The paths of ``axi_wready`` and
``cpl_ready``, the scan port 18 path and the placement of the merge and
completion units by the AXI band were not examined again. All figures rest
on the lane views and typical-only SRAM models, so they are estimates.


The three changes of this run were taken back before the next commit, so
the top RTL and settings stay those of run 007. The reset synchronizers
will be kept apart again on their own, in a run where the W pointer is
left as it was.
