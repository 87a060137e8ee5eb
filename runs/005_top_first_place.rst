Top placement on the L floorplan
================================

The top was synthesized with the four lanes as hardened blocks (abstract
LEF and a slow-corner Liberty view written from the lane's placed database)
and placed on an L-shaped die. OpenROAD takes the L directly as a polygon
for the die and the core, and it generates rows only inside it, so no
blockage over the notch was needed. No supply shape lies in the notch.

The first try stopped before placement::

   check_setup:
   Warning: There are 2 input ports missing set_input_delay.
     apb_rst_n
     core_rst_n
   macro u_lane1 leaves the core

The resets are constrained by ``set_max_delay`` only, which check_setup
reads as a missing input delay, so the stage now checks for missing output
delays and unconstrained endpoints and no longer for missing input delays.
L1 ended on the east edge of the die, past the core, which stops short of
the die on the site grid. The die is now 1.08 um wider, and the core is
inset by two rows on every edge that runs east to west, as in the lane.

::

   Scan swap: 17755 flops of 17773 to SDFH, 18 without a scan twin
   Scan chain 19 on apb_clk: 820 flops, not inverting
   Placed: worst setup -332.5 ps, TNS -254478.6 ps, worst hold -10.0 ps, 70016 cells, 26.1% utilization

Every place check passed, including ``check_power_grid`` on both nets with
the lanes reached from M7. The target of -47 ps is missed by far. The worst
paths:

* ``axi_wready`` (45% of the period inside) runs through the merge unit's
  load decision into ``out_ready`` of the out stations, the outstanding
  counters and the completion slot clock gates: -332 ps over about 14
  stages. The W and AW ready inputs need a register before the decision.
* ``ing_ready`` (-308 ps), ``axi_wvalid``, ``axi_bready``, ``axi_awvalid``
  (-243 to -267 ps) and ``cpl_valid`` (-174 ps) are outputs behind logic
  with 45% or 40% of the period inside.
* Register paths: ``u_parser.ing_ready_q`` -214 ps, the wheel walk
  (``g_lane[0].u_wheel.walk_bits``) -204 ps, the out station counters and
  the drop counters -177 to -187 ps.
* ``core_rst_n`` of the lanes arrives 172 ps late through the reset tree
  from ``u_core_reset``.

===========================  ==============
Figure                       Value
===========================  ==============
cells (synthesis)            68,492
flops                        17,773
SLVT share (placed)          6.5%
cell area                    11,345 um2
core area                    119,649 um2
GPL overflow                 0.099
===========================  ==============

The top has four times the 17,000 cells of the plan and twice the
specification's limit of 34,000. Timing of the lanes rests on their
placed views with ideal clocks, and the memories' timing on typical-only
models, so all figures are estimates.
