Lane placement at 0.943 ns with scan
====================================

This is the first complete lane run: ORFS synthesis, our floorplan, macro,
pin and grid stages, the scan swap, global placement, chain stitch,
repair_design and detailed placement. The clock is ideal, and the numbers
are at the slow corner. No repair_timing was run.

::

   Scan swap: 11681 flops of 11681 to SDFH, 0 without a scan twin
   Scan chain 3 on core_clk: 2921 flops, inverting
   Placed: worst setup -130.9 ps, TNS -98056.1 ps, worst hold -12.3 ps, 40177 cells, 59.3% utilization

The target of -47 ps is missed. The worst paths tell two stories.

* ``core_rst_n`` reaches the outputs through logic. ``out_valid``,
  ``frag_drop``, ``frag_credit``, ``whl_valid``, ``ctl_credit`` and
  ``ctl_reject`` are gated with the reset, so each is an input-to-output
  path that has 50% of the period outside at the input and 30% at the
  output. ``out_valid`` misses by 130.9 ps and the others by 55 to 86 ps.
  The lane's reset is synchronous and comes from the top's synchronizer, so
  these outputs can come straight from registers, and the top already holds
  its own ports low.
* Inside the lane the worst register path is -59 ps, from
  ``block_row[17]`` through the row compare (XOR, OR4, OR3), the forwarding
  and decision logic and the write decode into every ``u_state.armed``
  flop (about 24 stages, nine of them repair buffers on the high-fanout
  enables). The state stage does the compare, the decision and the
  256-entry write in one cycle. The ``u_state.arrived`` bits follow at
  -29 ps and the ICG enable of ``u_context.u_land`` at -42 ps.

=====================  ===========
Figure                 Value
=====================  ===========
cells after placement  40,177
flops                  11,681
SLVT share             12.2%
cell area              7,028 um2
utilization            59.3%
GPL overflow           0.192
=====================  ===========

The utilization is 59.3% against the 54% that sets the outline at RTL
freeze. At this size the core would need about 17,200 um2 (for example
130 x 133 um). Hold (-12.3 ps) is read on ideal clocks and means nothing
before the tree.
