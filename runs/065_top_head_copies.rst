Top: per-lane head copies and the three short paths, placed and treed on the lane's tree-stage views
=====================================================================================================

Run 065 is an experiment, not a ``make`` build of record. It built the
top of d1e2103 on views written from run 064's lane at its tree stage
(``abstract.tcl`` by hand, one corner per session, from ``8_cts.odb``),
in a worktree build folder at 6 threads: ``make -f flow/Makefile
NUM_CORES=6 -o <lane views> -o <views stamp> rxp_top-7_place``, then the
tree and global-route stages by hand with the committed scripts. The
lane's boundary timing on tree-stage views is not that of its final
views, so only paths inside the top are judged here. A first try in an
earlier session was cut off by a machine stop during its tree stage;
this run repeated it from synthesis with the same figures.

Placement
---------

d1e2103 changes four top units (see its commit message): each lane's
control mux loads its head copy only while that lane's descriptor is
valid, the completion unit looks up each queue head's error flag before
the round-robin select, the wheel's write stage keeps its bit as two
one-hot halves, and the parser's ready register takes the pins' lane
select last::

   cells 83567 (synthesis, 21,518 flops)
   Placed: worst setup 3.3 ps, TNS 0.0 ps, worst hold -42.4 ps, 87346 cells, 33.0% utilization

=====================================================  ==========  ==========
Path (worst of its kind)                               run 063     run 065
=====================================================  ==========  ==========
``u_ctl_mux.head_msg`` to ``u_ctl_mux.head_ready``     -59.4 ps    +5.5 ps
completion error flag to ``u_completion.g_pair[*]``    -28.5 ps    +17.9 ps
wheel ``walk_empty``                                   -17.0 ps    +3.8 ps
``ing_header`` to ``u_parser.ing_ready_q``             -9.1 ps     not in the worst 25
=====================================================  ==========  ==========

The netlist holds four ``head_msg`` registers, one in each lane's
control mux. The worst placed path is now a wheel SRAM's ``ce_in``
(+3.3 ps).

Tree stage
----------

::

   Clock tree by query: 8 trunk stations, 25 taps, 697 delay cells
   Delay cells ahead of 596 input buffers
   02:13:37 before repair: setup -187.0 ps, TNS -6951.5 ps, hold -114.0 ps
   02:16:39 after setup repair: setup 6.4 ps, TNS 0.0 ps, hold -114.0 ps
   [INFO RSZ-0046] Found 16187 endpoints with hold violations.
   02:27:00 after hold repair: setup 6.4 ps, TNS 0.0 ps, hold -41.2 ps
   Hold at data pins: 477 delay cells, 65 resized, worst hold 3.3 ps
   Clock tree: worst setup 5.1 ps, TNS 0.0 ps, worst hold 7.9 ps

Mean flop arrival 841.6 ps over 20,681 flops; the four lanes' registers
sit from -11.3 to +2.6 ps of it. On the tree database before the input
delay cells, 11,217 endpoints read below 0 ps of hold at the fast
corner, 8,418 of them scan inputs, most within 20 ps (chains keep their
placement order at the top, so a hop between two leaves takes their
skew). The hold repair took 10 minutes here; the first try's had not
ended after 25 minutes beside the lane's detailed route and another run.

Global route
------------

The global-route stage was started by hand on the tree database and
stopped once the ``make`` build of record (run 066) reached the same
stage on the final lane views: its first route and slew repair had run,
setup repair had started on 1,426 endpoints, and its hold repair had
found 4,374. It gave no stage figure.
