Top: the RTL of the reset and wheel repairs, routed by make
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

A first session ended during the tree stage. In the next, ``make -f
flow/Makefile NUM_CORES=12 rxp_top-final`` from 821125d (the flow of
108fb79) went on from the placed database, took the tree, global-route
and detailed-route stages, and was stopped by hand as the top's ECO stage
began (see below)::

   Clock gates sized up for slew: 14
   Balance round 0: 443 delay cells ... round 3: 7 delay cells
   Hold at data pins: 607 delay cells, 53 resized, worst hold -11.9 ps
   Clock tree: worst setup 1.1 ps, TNS 0.0 ps, worst hold -18.2 ps
   Hold at data pins: 241 delay cells, 141 resized, worst hold -11.2 ps
   Global route: worst setup -15.1 ps, TNS -15.1 ps, worst hold -11.2 ps, 0 overflowing edges
   [INFO DRT-0267] cpu time = 24:22:21, elapsed time = 02:16:59, memory = 32600.99 (MB), peak = 38744.74 (MB)
   Detailed route: 0 router markers

=============================  =====================  =====================
Figure                         run 053 (RTL before)   run 056
=============================  =====================  =====================
placed setup, TNS              -13.2 ps, -68.0 ps     -8.7 ps, -42.1 ps
tree stage setup / hold        0.0 / -27.1 ps         +1.1 / -18.2 ps
global route setup / hold      -17.1 / -6.6 ps        -15.1 / -11.2 ps
global-route overflow          0                      0 (after extra iterations)
detailed route                 not run                22 passes to 0 markers
=============================  =====================  =====================

The global route's one setup miss is ``ing_data[67]`` into
``u_parser.bus_data[67]``: its input delay cell (HB4xp67, 145.7 ps) and
a delay cell at the data pin of the tree stage lie on it. Its hold miss
is ``ing_header[0]`` into ``u_parser.ing_ready_q`` at the fast corner,
as in runs 045 and 046. The global-route stage ran in 37 minutes and the
detailed route took 2 h 17 min (run 047: 1 h 44 min): its markers fell
as in run 047 (35,376 after the first pass, 5,345, 3,909, 155, then
single figures), and sign-off's function runs at 3 threads and bench
runs at 2 shared the machine with it for most of its length.

The top's ECO stage would have rerouted every signal wire (89c9a8e) for
about two hours, more than the session had left, so ``make`` was stopped
in its planning session and the routed database was judged as it stands
in run 057. The figures here are estimates (typical-only SRAM models, the
lane's abstract views).
