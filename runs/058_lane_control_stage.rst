Lane: control operations beside the pipeline, placed
=====================================================

Arms, base writes and reserved operations are now decided at the head of
the lane's control buffer, beside a pipeline that carries only fragments
and expires, and a closing write carries its record out of the lane in
the same ``out_`` transfer. Each RTL step was placed by ``make -f
flow/Makefile NUM_CORES=4 rxp_lane-place`` in a build folder of its own,
and the bench's ``lane_rate`` and ``workload`` runs were made on it. The
figures decided the next step.

Area
----

The lane's outline is fixed by the locked die area (15,795 against
15,800 um2), and the floorplan check holds its placed utilization to 0.53
to 0.55. The first version gave the state table a second write port, with
a zero mask on every arrived count, and placed at 57.5%::

   cells 37093 (synthesis)
   Placed: worst setup 13.3 ps, TNS 0.0 ps, worst hold -9.0 ps, 37020 cells, 57.5% utilization
   FAIL utilization: 0.579 of the free core area, target 0.53 to 0.55

An arm now writes the state table through ST's port in a cycle when ST
writes none, which took the lane to 33,258 cells and 54.4%. The review's
fixes and the record change brought it back to 55.1% (0.555 by the
check). The bitmap banks' landing registers (256 flops) then gave way to
a repeated read of the AC operation's row in each held cycle, because the
SRAM model gives an unknown word in a cycle without a read and the row
cannot change while the operation is in flight::

   Placed: worst setup 52.8 ps, TNS 0.0 ps, worst hold -8.9 ps, 33505 cells, 53.9% utilization
   PASS utilization: 0.543 of the free core area, target 0.53 to 0.55

With the last change (below), the lane at 068e46c::

   Placed: worst setup -2.6 ps, TNS -4.4 ps, worst hold -9.5 ps, 33011 cells, 53.4% utilization
   PASS utilization: 0.538 of the free core area, target 0.53 to 0.55

Its worst placed paths run from ``core_rst_n`` (input delay 472 ps)
through four levels of the placer's reset buffers into write buffer valid
flags and ``whl_valid``. The tree stage's repairs have mended the reset
paths in the earlier runs; the run went on from here (see below).

Rates
-----

``tests/bench/run.sh lane_rate`` after each step, refused beats of the
offered cycles:

===============================  ========  ========  ========  ========  ========
Case                             main      control   records   merge     banks
===============================  ========  ========  ========  ========  ========
eight messages                   5 / 304   5 / 304   0 / 299   0 / 299   0 / 299
256 fragments and eight arms     14 / 270  0 / 256   0 / 256   0 / 256   0 / 256
batches in order                 26        26        28        7         0
batches sprayed                  115       164       125       85        6
balanced workload (Gb/s)         542.9     542.9     542.4     542.3     542.9
===============================  ========  ========  ========  ========  ========

The columns are main (4519452), the control stage (c4bdbf0), the record
with its closing write, the merge's priority for full stations, and the
last step, which together with the four-record queues and the bank
blocking below is 068e46c. The sprayed batches refuse 6 of 41,940
offered cycles there (542.9 Gb/s).

The records change dropped the balanced workload below the
specification's 542.7 Gb/s. Counters added to a copy of the lane (not
kept) showed lane 1, which carries the workload's short messages, with 12
cycles in which a fragment head waited for a write buffer claim. Every
active message held an entry in all four banks through its arm's zero
words, because a row in flight blocked its drains in every bank. With
five entries a bank the workload gave one stall and 542.9 Gb/s, at about
90 um2 more. Blocking a row only in the banks that the operations in
flight touch did the same with four entries.

Tree, route and ECO stage
-------------------------

``make -f flow/Makefile NUM_CORES=8 rxp_lane-final rxp_lane-views`` went
on from the placed lane of 068e46c, beside the function runs and two CI
rehearsals::

   Clock tree: worst setup 11.3 ps, TNS 0.0 ps, worst hold 7.8 ps
   Global route: worst setup 10.4 ps, TNS 0.0 ps, worst hold 10.0 ps, 0 overflowing edges
   [INFO DRT-0267] cpu time = 13:35:00, elapsed time = 01:55:01, memory = 16229.27 (MB), peak = 18070.92 (MB)
   Detailed route: 0 router markers
   Routed: worst setup -20.2 ps, worst hold 7.6 ps
   ECO: setup -20.2 to 5.9 ps, hold 7.6 to 7.6 ps, 19 threshold swaps, 0 nets rerouted, 0 router markers
   Final: worst setup 5.9 ps, TNS 0.0 ps, worst hold 7.6 ps

=============================  ====================  ====================
Figure                         run 055 (108fb79)     run 058 (068e46c)
=============================  ====================  ====================
placed cells, utilization      32,568, 53.8%         33,011, 53.4%
tree stage setup / hold        +18.2 / +8.4 ps       +11.3 / +7.8 ps
global route setup / hold      +10.0 / +10.1 ps      +10.4 / +10.0 ps
detailed route                 12 passes, 3 h 28 min 16 passes, 1 h 55 min
routed setup / hold            -16.0 / +4.3 ps       -20.2 / +7.6 ps
after the ECO stage            +6.3 ps, 6 swaps      +5.9 ps, 19 swaps
=============================  ====================  ====================

The router's markers fell as 15,953, 2,754, 2,185, 177, 111 and then
under 100 to none (run 055: 17,953, 3,668, 3,066, 158).

The scan flush (``scripts/scan_shift_sim rxp_lane``) passes on the final
netlist: 10,208 flops in 4 chains of 2,552 (run 055: 10,449, before the
banks' 256 landing flops went).

Not run
-------

A whole sign-off run of the final lane (``signoff run
signoff/rxp_lane.toml -j 10``, started after the final files) had given
these groups when this record was written, and the rest (gatesim,
mutants, coverage, clocks, drc, ir and others) had not ended::

   PASS  slack        36 of 36 items passed
   PASS  placement, grid, size, macros, structure, design, crossings, parasitics, corners, lvs, bench
   FAIL  electrical   fail slew/func/FF: 32 pins over; worst _33088_/B 0.3293 ns (at most 0.32)
   FAIL  equiv        fail registers: 3 of 10208 registers' next states differ from the synthesised netlist: st_duplicate, u_st_data.q[50], u_st_word.q[12]
   FAIL  rtl          fail registers: 2 of 10208 registers' next states differ from the RTL: u_st_data.q[50], u_st_word.q[12]

The equivalence checker gives a counterexample, so the final netlist's
next states of those registers differ from the synthesized netlist's and
the RTL's, with ``scan_en`` at 0. All three take the word of a bitmap
bank in AC. The driving gates of ``u_st_word.q[12]`` are the same in both
netlists; where in the cone they part was not traced. Run 055's lane,
on the RTL before, passed both checks. Until the cause is found, this
lane's netlist must not be used. e911dbe moves three lines of
``rxp_lane.sv`` for Icarus without a change of logic, so the lane's
synthesis stamp moves and ``make`` synthesizes it again; the later stages
are kept only if the netlist comes out the same. The top has not been
built on this RTL. Setup and hold rest on typical-only SRAM models and are
estimates.
