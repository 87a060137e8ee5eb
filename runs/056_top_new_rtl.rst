Top: the RTL of the reset and wheel repairs, placed by make
==========================================================

The top's RTL changed in 913f172 (each domain takes the other domain's
reset only at its own clock edges, an APB access that ends without
PSLVERR after ``core_rst_n`` falls takes effect) and cfc688c (a wheel
sequencer more than a revolution behind drops a revolution of owed
ticks). ``make -f flow/Makefile NUM_CORES=12 rxp_top-9_grt`` from 108fb79
rebuilt the top from synthesis on lane 055's views::

   cells 75256 (synthesis, 18,975 flops)
   Placed: worst setup -8.7 ps, TNS -42.1 ps, worst hold -49.0 ps, 78312 cells, 29.2% utilization

Against run 053 on the RTL before (-13.2 ps, TNS -68.0 ps, 78,178 cells,
29.1%) the placed top is 4.5 ps better in setup with 134 more cells. The
new reset view (``u_core_up_apb``) stays a module of its own in
synthesis, like the reset synchronizers, so that flat synthesis cannot
merge its first stage with ``u_core_reset_apb``'s. Its second stage has
no clear, so the scan swap takes it into a chain.

The tree stage was running when the session ended, so this run has no
figures past placement, and its worst placed paths were not read. The
figures are estimates (typical-only SRAM models, the lane's abstract
views).
