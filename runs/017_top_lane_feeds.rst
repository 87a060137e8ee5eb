Top: lanes fed from the clock port
==================================

In run 012 the lanes' clock pins hung on the top's tree landed 80 to 240 ps
after the top's mean flop, because no tree net arrives early enough for a
lane's own 412 ps of insertion. The tree step now gives each lane a chain
of its own from the clock port up the spine (a BUFx12 at the port, one
every 120 um and one beside the pin), and the wheel SRAMs, whose near taps
all arrive late, a chain from an earlier tap. Where the farthest lane
cannot arrive early enough, delay buffers go in at the port ahead of the
whole tree, and delay buffers beside the other lanes' pins bring them to
the same mean.

The top was synthesized from commit 10874f0 (before the control mux change
of ac4d57c) on the lane views of run 016's global route, and placed and
clocked at 4 threads.

Placement
---------

76,179 cells at synthesis, 77,271 placed, SLVT 5.2%, utilization 28.4%::

   Startpoint: u_core_regs.pair_valid[0]$_SDFFE_PN0P_
   Endpoint: u_core_regs.order_room$_SDFF_PN1_                -92.1
   Startpoint: ing_header[1] (input port clocked by core_clk)
   Endpoint: u_parser.ing_ready_q$_SDFF_PN0_                  -53.5

The worst path is new: the limit of eight undecided descriptors behind
DESC_RESULT, fed from the pair buffer's valid bits. The control mux change
of ac4d57c takes the head decision off this path; a placement of ac4d57c on
older lane views gave -90.5 ps on ``scan_in[9]`` into lane 2 and -50.1 ps in
the merge unit.

Clock tree
----------

::

   7 delay buffers at the clock port for lanes up to 157.2 ps late, mean flop 886.7 ps
   u_lane0/core_clk fed by 2 repeaters and 11 delay buffers: 459.8 ps at the pin, target 471.6 ps
   u_lane2/core_clk fed by 4 repeaters and 1 delay buffers: 458.0 ps at the pin, target 471.6 ps
   g_lane\[3\].u_wheel.u_ram.u_ram/clk fed by 3 repeaters and 0 delay buffers: 879.3 ps at the pin, target 846.7 ps

==============================  ==================  ==================
Figure                          Run 012             This run
==============================  ==================  ==================
top's mean flop, slow (ps)      about 750           886.7
lanes' registers vs the mean    80 to 240 ps late   12 to 14 ps early
wheel SRAMs vs the mean         77 to 105 ps late   7 to 63 ps early
==============================  ==================  ==================

Timing on the built tree before any repair (placement parasitics)::

   TREE slow setup -215.3 hold -134.8
   TREE fast setup 78.5 hold -113.0
   g_lane[1].u_ctl_mux.u_control_gate.u_icg/ENA    -215.3 (setup)
   u_lane2/scan_in[3]                               -205.8 (setup)
   g_lane[3].u_ctl_mux.ctl_valid$_SDFF_PN0_/SI      -134.8 (hold)

The clock gate enable of each control mux and the scan inputs into lane 2
are the worst setup paths, and scan hops the worst hold paths. The step's
repair ran for 70 minutes without ending and was stopped, so the top has
no repaired tree, no global route and no routed database in this pass. The
figures rest on abstract lane views and typical-only SRAM models, and are
estimates.
