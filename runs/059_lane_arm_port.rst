Lane: the arm's own state table port, the restitch fix and slew in the ECO stage
================================================================================

The lane of f32c310 (an arm sets its flag through a state table port of
its own, and the control stage decides on state that includes the writes
of its cycle), with the scan restitch of fee8fd9 and the ECO stage of
af71ada, was built by ``make -f flow/Makefile NUM_CORES=8 rxp_lane-final
rxp_lane-views`` in a worktree build folder holding the same files, then
copied into ``build/flow/rxp_lane`` and judged there. The build was
started from the placed lane of the RTL before the docs commits; only
the ECO script changed while detailed route ran, and ``make`` read it
when it reached that stage.

Cause of run 058's equivalence failure
--------------------------------------

Run 058's final lane failed equiv and rtl on ``st_duplicate``,
``u_st_data.q[50]`` and ``u_st_word.q[12]``. Netlists written from each
stage's database and proven against ``1_synth.v`` on the cones of those
registers (Yosys miter and ``sat -prove``) were equal through
``7_place`` and differed from ``8_cts`` on. Placement had buffered the
QN net of the last flop of chain 0 (bit 12 of bank 2's write buffer entry
1) with ``load_slew3427``, which fed both the path to ``scan_out[0]`` and
an OA21 of the AC word logic. The restitch took that buffer's input as
the chain's tail and moved it to the new last flop, so the logic read
bit 1 of entry 0 from then on::

   7_place:  BUFx4f load_slew3427 (.A(_04517_), .Y(net3425))   _04517_ = entry 1 q[12]
   8_cts:    BUFx4f load_slew3427 (.A(_04386_), .Y(net3425))   _04386_ = entry 0 q[1]

The gate-level bench of run 058's final netlist accordingly dropped
fragment 50 (bank 2, bit 12) as a duplicate in 20 runs. The restitch now
moves the earliest load from which every later net on the path has that
one load. On run 058's ``8_cts_tree.odb`` it moves ``wire3426`` instead,
and ``_38929_.A1`` keeps its driver.

Slew at the fast corner
-----------------------

Run 058 also failed electrical on 32 pins at up to 0.329 ns of slew at
FF against 0.32. The flow's own extraction shows the same pins, on four
long routed nets, the worst a BUFx24 with 137 loads across the control
buffer's entries; the slow corner reads 0.314 ns there, and
``repair_design`` judges the slow corner. With a 12% slew margin it put
five buffers on those nets and left none over at either corner. The ECO
stage now counts slew misses at every corner and opens its second round
with that repair when there are any. In this run there were none::

   Routed: worst setup -14.5 ps, worst hold 6.5 ps
   Threshold round: 49 cells swapped, no wire changed
   Slew: 0 pins over their limit at some corner
   ECO: setup -14.5 to 7.4 ps, hold 6.5 to 6.5 ps, 49 threshold swaps, 0 nets rerouted, 0 router markers
   Final: worst setup 7.4 ps, TNS 0.0 ps, worst hold 6.5 ps

Stages
------

=============================  ====================  ====================
Figure                         run 058 (068e46c)     run 059 (f32c310)
=============================  ====================  ====================
synthesis cells                                      33,021, 10,208 flops
placed cells, utilization      33,011, 53.4%         33,450, 53.8%
floorplan check utilization    0.538                 0.542
placed setup / hold            -2.6 / -9.5 ps        +45.5 / -9.4 ps
tree stage setup / hold        +11.3 / +7.8 ps       +7.8 / +10.0 ps
global route setup / hold      +10.4 / +10.0 ps      +6.4 / +8.3 ps
detailed route                 16 passes, 1 h 55 min 14 passes, 1 h 48 min
routed setup / hold            -20.2 / +7.6 ps       -14.5 / +6.5 ps
after the ECO stage            +5.9 ps, 19 swaps     +7.4 ps, 49 swaps
=============================  ====================  ====================

The router's markers fell as 19,013, 3,482, 3,018, 217, 121 and then
about 100 to none (peak 17.9 GB). The scan flush
(``scripts/scan_shift_sim rxp_lane``) passes on the final netlist: 10,208
flops in 4 chains. Setup and hold rest on typical-only SRAM models and
are estimates.

Sign-off
--------

The first whole run (``signoff run signoff/rxp_lane.toml -j 4``) passed
every group but record, whose wire length (330,152 against 345,663 um)
and timed endpoints (43,464 against 44,406) were those of the RTL before.
Run again with ``--record``, it gave SIGNOFF PASS (28 groups; record
writes the figures to ``runs/signoff.csv``)::

   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rxp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutants group left 7, 17, 19 and 29 alive in its draw. Steps added
to the testbench's latency run afterwards (3f70e5f) catch 7, 17 and 19 in
a mutants run by hand; 29 moves a context read a cycle earlier and no
port check of the top testbench can see it. The whole run was not
repeated with those steps.

Top on these views
------------------

``make -f flow/Makefile NUM_CORES=8 -o <lane views and GDS>
rxp_top-final`` started the top (run 060) on this lane's views, copied
into ``build/flow/rxp_lane``. ``-o`` keeps ``make`` from building the lane
again, because the worktree's settings name another checkout path. The
top placed at -4.6 ps and left its tree stage at -86.6 ps (TNS -940.7
ps), on paths from lane 1's ``out_`` station count into the completion
queue's entry clock gates, whose enable needs 72 ps of setup at the
ICGx2. Global route followed with no overflow at -76.6 ps (TNS -660.1
ps) and -68.2 ps of hold, and ``make`` was stopped before detailed
route, which starts only with timing nearly met.
