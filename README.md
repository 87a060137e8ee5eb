# Mallorca-RXP

Mallorca-RXP is the deadline-dropping receive placer of an inference-serving
SmartNIC. It takes the fragments of sprayed tensor messages at one 64-byte
beat per cycle, writes each fragment straight to its place in host memory
over AXI4, and reports every armed message exactly once on a 288-bit
completion port, when its last fragment lands or its deadline slot on a
256-slot timing wheel expires. It is built on ASAP7 at 1.06 GHz (0.943 ns at
SS, 0.63 V, 100 C) as four hardened lane partitions (`rxp_lane`, instances
`u_lane0` to `u_lane3`, each with one 256x128 context SRAM and four 256x64
bitmap banks) and a top (`rxp_top`) that holds the ingress parser, the
timing wheel (four 256x256 SRAMs), the merge and completion units and the
APB block, on an L-shaped outline around the host interface block.
Each lane is built with two staging entries (`STAGING_ENTRIES` 2), which
absorb an AXI stall of 2 cycles for one lane at full rate and of 8 with
traffic over four lanes.

<img src="doc/images/rxp_top_routed.png" width="300" alt="rxp_top routed">

The picture is the routed top of run 056 (the RTL of 913f172, by `make`
through detailed route), drawn by `flow/scripts/image.py` from run 057's
final DEF: the lane column (three lanes) and the fourth lane in the short
leg as abstracts (hatched), the four wheel SRAMs along the north edge, and
the spine of top logic and its wiring (solid) between the column and the
notch, which is the empty rectangle at the east.
`doc/images/rxp_top_placed.png` is the placed top of run 066 (the RTL of
d1e2103 on run 064's final lane views), drawn with the commands of `make
images`.

## Targets and results

Figures that rest on the typical-only SRAM models or on the lanes'
abstract views are estimates. The limits changed at RTL freeze: the lane
outline is now 126.36 x 125 um (15,795 um2 against the 15,800-um2 goal),
and the top's cell limit is 140,000.

The RTL changed after the top's layouts below. The lane decides arms, base
writes and reserved operations at the head of its control buffer, beside a
pipeline that carries only fragments and expires, an arm sets its flag
through a state table port of its own, and a closing write carries its
record out of the lane in the same `out_` transfer (two new ports,
`out_closing` and `out_result`). The merge serves a lane whose `out_`
station is full first, the completion unit keeps four records a lane, a
core-domain register read that ends without PSLVERR after `core_rst_n`
falls returns the value from before the reset, and the lane's revolution
check takes a scan as early only when the deadline is one or two
revolutions ahead. An expire that waits behind an arm issues in the cycle
of the arm's state write and set (13c97cc), the completion unit's record
queues load their free entry whenever the lane's skid holds a head
(7d83334), and the merge unit's write grant is a register computed from
the next values of its inputs (8bdeac7). For placed timing at the top,
each lane's control mux keeps its own copy of the descriptor head, the
completion unit looks up each queue head's error flag before its
round-robin select, a wheel holds its write bit as two one-hot halves,
and the parser's ready register takes the pins' lane select last
(d1e2103). The lane of this RTL is signed off (run 061, built by `make`
from b23a1b9, and built again with the same figures in run 064 for the
top's views); the lane of f32c310 was run 059. The top of this RTL is
being built by `make` on run 064's final lane views (run 066): its
placement, tree and global-route figures are below, and it has not yet
been routed. The top's routed figures are still those of runs 056 and 057
(RTL of 913f172 and cfc688c), which were built by `make` through
detailed route and judged as routed, without the top's ECO stages. Top
figures of runs 049 to 053 are of the RTL before 913f172.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Ingress throughput (`bench_ingress_gbps`) | at least 542.7 Gb/s (543 Gb/s in the requirements) | 542.9 Gb/s on the balanced workload; no beat refused for one lane's messages in order, for a 256-fragment message under eight arms of its lane or for sustained in-order batches of 16 messages (542.9 Gb/s); sprayed batches refuse 6 of 41,940 offered cycles (542.9 Gb/s), where several lanes' `out_` stations are full at once; four arms and seven expires inside one lane's 256-fragment stream refuse 5 beats, one for each expire less the two a lane absorbs, as the interface's rate rule allows | bench `test=workload` and `test=registers` (step "arm sets under a stream"), f32c310; function run and `tests/bench/run.sh lane_rate` of `make ci` on d1e2103 (the same figures) |
| Fragment header to AXI write request | at most 18 cycles | 9 cycles in RTL; 9 on the routed netlists of top 056 (RTL of 913f172, no ECO stage) with lane 055 | bench `test=latency`, function run of `make ci` on d1e2103; `scripts/netlist_latency`, run 057 |
| Wheel tick to completion record | at most 14 cycles | 12 cycles in RTL; 12 on the routed netlists of top 056 with lane 055 | as above |
| Arm rate | one arm per 20.75 ns (22 fragments at line rate) | one per 20.0 ns | bench `test=registers`, 21a937b |
| Lane outline | at most 15,800 um2 | 126.36 x 125 um = 15,795 um2 | 6be9a4e |
| Lane placed utilization | 54% within about a point | 53.5% placed (0.539 of the free core by the floorplan check) and 33,039 cells on the current RTL; 53.8% on the RTL of f32c310 (run 059) | run 061, 13c97cc |
| Lane setup, slow corner | meets 0.943 ns | +11.3 ps in the whole sign-off run (routed -3.1 ps, +11.3 ps after 19 threshold swaps in its ECO stage) (estimate) | run 061, 13c97cc |
| Lane hold | met at every corner | +3.7 ps at the fast corner in the sign-off run (estimate) | run 061, 13c97cc |
| Lane clock slew at TT | at most 60 ps | 33.0 ps; port registers 22.9 ps from the mean against 47 ps | run 061, 13c97cc |
| Lane sign-off (`signoff run`, whole) | SIGNOFF PASS | SIGNOFF PASS, 28 groups passed, on the current RTL; the same build again by `make` for the top's views, SIGNOFF PASS with 29 groups and run 061's recorded figures (run 064); runs 034 to 059 on earlier RTL: SIGNOFF PASS | run 061, 13c97cc with the flow of b23a1b9; run 064, d1e2103 (lane sources of 13c97cc) |
| Top setup at placement, slow corner | WNS no worse than -47 ps | +15.8 ps (TNS 0.0 ps, 87,350 cells, 33.0%) on the RTL of d1e2103 with run 064's final lane views, and +4.0 ps setup and -16.9 ps hold after the tree stage (run 066); -8.7 ps (TNS -42.1 ps) on the RTL of 913f172 and cfc688c with lane 055's views (run 056); on the RTL before, -13.2 ps (TNS -68.0 ps) on lane 044's views with input slew limits; 0.0 ps after the tree stage's repairs (run 046 on the views without them: -137.1 ps, TNS -837.4 ps; run 031: -55.4 ps) | run 066, d1e2103; run 056, 108fb79; run 053, 8dac493; run 046, 3a17ba2 |
| Top tree, port registers from the mean | within 47 ps at every corner | sign-off port skew 46.4 ps at SS, 39.1 ps at TT, 36.8 ps at FF, no register over, on the routed top with no ECO stage; clock slew at TT 64.7 ps at one pin (`u_core_regs.rejected[3]`) of 18,975, over the 60-ps limit (run 057); on the RTL before, after the top's ECO stage: 27.9 ps and 53.9 ps (run 051) | run 057 on run 056, 821125d; run 051, e62d2d3 |
| Top timing at global route | meets 0.943 ns, hold met | -5.4 ps setup on 1 endpoint (`u_completion.g_queue[0].read_pointer[0]` into the released record's error flag) and -2.3 ps hold at the slow corner (`ing_header[0]` into `u_parser.pin_header[0]`), no overflow after the second route, on the RTL of d1e2103 with run 064's final lane views (estimate; run 066); on the RTL of 913f172, -15.1 ps setup (TNS -15.1 ps, `ing_data[67]` into the parser's bus register through its input delay cell) and -11.2 ps hold at the fast corner (`ing_header[0]` into `u_parser.ing_ready_q`), no overflow, 241 delay cells at data pins and 141 resized, on lane 055's views (estimate; run 056); on the RTL before, -17.1 ps and -6.6 ps (run 053) | run 066, d1e2103; run 056, 821125d; run 053, 7035354 |
| Top routed timing | meets 0.943 ns, hold met | routed by `make` to no router marker, judged without the ECO stages: -51.7 ps setup at SS on 181 endpoints (`ing_data[67]` into the parser's bus register), -8.7 ps output setup on 7 (merge read slot to `axi_wdata`), -6.4 ps hold at FF on 5 (lane 3's output station into a scan input of its control mux); the project's extraction reads -42.4 ps (lane 3's `out_data[61]` through a hold cell driving 280 ps of slew) and -11.9 ps hold; on the RTL before, after the top's ECO stage: -242.1 ps (run 051) (estimate) | run 057 on run 056, 821125d; run 051, e62d2d3 |
| Cells per lane | about 32,500 (limit 42,000) | 32,990 at synthesis (10,208 flops) and 33,039 placed on the current RTL | run 061, 13c97cc |
| Cells at the top | about 70,000 (limit 140,000) | 75,256 by the sign-off count at synthesis and 97,987 kit cells in the routed netlist, lanes not counted (run 057, RTL of 913f172); 70,306 at synthesis in run 020 | run 057; run 020 |
| SLVT share of cells | at most 32% | lane 8.0% final (run 037); top 6.9% placed, 6.6% final (run 020) | `scripts/targets`, runs 037 and 020 |
| Plain channels between lanes | at most 12 um | 10.17 um gaps, which hold rows | run 017 |
| Static IR drop, lane | 1% of 0.7 V | 0.32% (2.22 mV) in the sign-off run of run 061 (0.31% VDD and 0.32% VSS in run 059); the project's script read 0.68% and 0.69% (0.84% and 0.85% at 0.63 V) on lane 037 inside run 038's top (estimate) | run 061, 13c97cc; run 059, f32c310; `scripts/targets/ir_drop.py` |
| Static IR drop, top | 2% of 0.7 V | 1.13% VDD, 1.45% VSS in sign-off's ir on the ECO stage's top of the RTL before (each lane at its run's 41.07 mW); on run 057's top ir cannot count 848 delay cells whose supply pins the route left on no net (the top's ECO stage ties them); the project's script read 1.47% and 1.60% on run 038's global route (estimate) | run 051 on run 050, e62d2d3; run 057 |
| Flat timing with extracted parasitics | closes at both corners | top 056 routed, no ECO stage, with lane 055: -49.4 ps setup slow (lane 3's staging into its output station through the top's hold cell), -17.3 ps hold slow, -8.5 ps hold fast (`ing_header[0]` into `u_parser.ing_ready_q`), shift -3.9 ps hold slow; on the RTL before, -299.4 ps setup (run 051) (estimate) | `scripts/flat_timing`, run 057 |
| Top sign-off (`signoff run`, whole) | SIGNOFF PASS | SIGNOFF FAIL on the routed top with no ECO stage: grid and ir (848 held delay cells' supply pins on no net), drc (40 V7.AUX.1 markers where the lane grids' M7 straps end), slack, clocks (one clock pin's slew at TT), electrical (one pin at 0.354 ns of slew) and record; crossings, equiv, rtl, gatesim, lvs, routing, levels and 16 more pass. The top's ECO stage ties the supplies and takes out those vias (run 051 on the RTL before: grid, ir, drc and clocks passed) | run 057 on run 056, 821125d |
| Mutants caught (sign-off) | 26 of 30, 14 of 20 in control | pass at the top on 8bdeac7 and, with the same draw and survivors, on the benches of ec7aab0 (RTL unchanged) and on d1e2103 (`make ci`): 28 of 30 and 17 of 20 in control (one set aside by the command). Survivors: 20 (the inverted clock of one clock gate in lane 2's state table, which loads a value half a cycle early that no port or register reads before the next rising edge); 24 (bit 53 of one bitmap write buffer entry of lane 3 stuck at 0, which only a duplicate of fragment 215 of a message held in that entry shows); control 91 (a bank's drain choice that can choose the entry draining in the same cycle, or skip one whose drain a read put off: the first repeats a write of the same word to the same row, the second delays a drain by a cycle, and no bench run shows either); 103 (a fragment's wait for its message's context write, which the testbench cannot reach through DESC_RESULT, since the write drains within a few cycles of the arm's decision); 107 (an early expire two revolutions ahead: a scanner owes 257 ticks only in the cycle after a tick, and an arm's set takes longer to reach its row, so no scan of this RTL reaches that gap; the lane unit bench's `test_revolutions` drives gap 2 at the lane's ports and fails on this fault, run by hand on a copy of the RTL of ec7aab0). Mutant 109 (an arm's set sent beside an early expire's set, 108 in the draw on f32c310) is caught by the races run's step "race arm and early expires" of f2be2d9. In the lane's draw of run 061 (29 of 30) only 29 survives (a context read one cycle earlier after a hold, which moves an arm's decision by a cycle and changes no outcome that the testbench reads); run 059's draw also left 7, 17 and 19, which the latency run's steps of 3f70e5f catch | top function runs on 8bdeac7, ec7aab0 and d1e2103; lane run 061 |
| Coverage (sign-off) | 90% of lines and branches | pass | function run of f32c310 |
| Protocol models (`make model`) | no error | messages 8.7 M states, lane pipeline 1.0 M states at one index with ticks and 1.0 M at two indices without ticks, no error; copies with the old head state and with the arm's flag through ST's port find both faults; the pipeline model leaves out early expires, the yield and reserved operations | model run on the RTL of 13c97cc (an expire behind an arm issues in the cycle of its state write) |

## Sign-off runs

Lane, run 059, whole (`signoff run signoff/rxp_lane.toml --record`), on
the 126.36-um outline, built by `make` from f32c310 with the flow of
af71ada, SIGNOFF PASS::

    PASS  clocks       10 of 10 items passed
            port_skew/func/SS/core_clk: 0.037561 ns (at most 0.04715)
            slew/func/TT: 36.996 ps (at most 60)
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.30829 % (at most 1); drop/VSS: 0.31714 %
    PASS  electrical   slew/func/FF: 0 pins over; worst 0.2727 ns (at most 0.32)
    PASS  equiv, rtl, gatesim (24 runs), lvs, drc, crossings, mutants and 17 more
    figures: setup_slack_ns=0.007434 hold_slack_ns=0.006483 cell_area_um2=7074.1 power_mw=40.932
    SIGNOFF PASS rxp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 40 minutes at 6 threads beside the top's build, and wrote the
lane's figures to `runs/signoff.csv` (a first run without `--record`
failed only record, on the wire length and timed endpoints of the RTL
before). The scan flush (`scripts/scan_shift_sim rxp_lane`) passes on its
final netlist: 4 chains of 2,552 flops. Run 058, on the RTL before, had
failed equiv, rtl and electrical: the scan restitch had moved a buffer
that also fed the AC word logic onto another flop, and four long nets
read 0.329 ns of slew at FF (see `runs/059_lane_arm_port.rst`). Runs 034
to 055 signed off the lane of earlier RTL on the same outline.

Top, run 057: run 056's routed database (the RTL of 913f172 and cfc688c,
by `make` through detailed route, lane 055's views), taken to final files
and GDS by hand without the ECO stages and judged whole (`signoff run
signoff/rxp_top.toml -D top=...`, 53 minutes at 12 threads)::

    FAIL  grid         fail pins: 1696 supply pins are on no net of their kind: hold_pin_8_cts_0/VDD, ...
    ERROR ir           the current of hold_pin_8_cts_0 and 847 more cannot be counted
    FAIL  electrical   fail slew/func/SS: 1 pins over; worst place11767/A 0.3543 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.05174 ns, ing_data[67] to u_parser.bus_data[67]$_DFF_P_/D; 181 of 41576 endpoints miss
                       fail output_setup/func/SS: -0.008707 ns, u_merge.read_slot[7]$_SDFF_PN0_/QN to axi_wdata[275]; 7 of 894 endpoints miss
                       fail hold/func/FF: -0.006396 ns, g_lane[3].u_out_station.g_entry[1].data[496]$_DFF_P_/QN to g_lane[3].u_ctl_mux.ctl_arg[47]$_SDFF_PP0_/SI; 5 endpoints miss
    FAIL  clocks       fail slew/func/TT: 64.709 ps (at most 60), u_core_regs.rejected[3]$_SDFF_PN0_/CLK; 1 of 18975 pins over
                       port_skew/func/SS/core_clk: 0.046368 ns (at most 0.04715), 0 of 2286 port registers over
    FAIL  drc          fail rule/V7.AUX.1: 40 of 'V7 must be inside M7 and M8' at (120.37, 270.93) in rxp_top and 39 more
    PASS  crossings    9 of 9 items passed
    PASS  equiv, rtl, gatesim, lvs, routing, levels, structure, parasitics, power, mutants and 13 more
    figures: synth_cells=75256 cell_area_um2=14939 power_mw=253.64 setup_slack_ns=-0.05174 hold_slack_ns=-0.006396
    SIGNOFF FAIL rxp_top (not signed off): 23 passed; failed: grid, ir, drc, slack, clocks, electrical, record

The grid, ir and drc failures are the ones that run 049 showed on a
routed top without the ECO stage: the route's global connection skips
the held delay cells, and pdngen leaves one-row V7 arrays where the lane
grids' M7 straps end inside a core M8 strap. The top's ECO stage mends
both (run 051 passed grid, ir and drc). Crossings passes on the routed
netlist with the new reset views, and gatesim passes on it. See
`runs/057_top_routed_new_rtl.rst`.

Top, run 051 (the RTL before 913f172): the database of the top's ECO stage (run 050, by `make`
from e62d2d3 on run 047's routed database, lane 044's views) taken to
final files and GDS by hand and judged whole (`signoff run
signoff/rxp_top.toml -D top=...`)::

    FAIL  electrical   1 of 13 items passed
            fail slew/func/SS: 52 pins over; worst place10462/A 0.6505 ns (at most 0.32)
            fail capacitance/func/SS: 7 pins over; worst wire32479/Y 32.94 fF (at most 23.04)
    FAIL  slack        43 of 45 items passed
            fail setup/func/SS: -0.24207 ns, u_core_regs.pair_valid[0] to g_lane[1].u_ctl_mux.ctl_arg[17]; 30 of 41616 endpoints miss
            fail output_setup/func/SS: -0.023095 ns, u_merge.read_slot[14] to axi_awaddr[15]; 43 of 894 endpoints miss
    PASS  grid         7 of 7 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.1294 % (at most 2); drop/VSS: 1.4549 %
    PASS  lvs          7 of 7 items passed
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/core_clk: 0.02793 ns (at most 0.04715); slew/func/TT: 53.899 ps (at most 60)
    PASS  drc          3 of 3 items passed (on 337 of 1,683 windows)
    FAIL  record       10 of 18 items passed (the recorded figures are run 020's)
    figures: setup_slack_ns=-0.24207 hold_slack_ns=0.00271 cell_area_um2=15045 power_mw=253.63 port_skew_ns=0.037152
    SIGNOFF FAIL rxp_top (not signed off): 27 passed; failed: slack, electrical, record

Against run 049 (run 047's routed top with no ECO): grid and ir now pass
(the ECO stage ties the supply pins of the 1,260 held cells), hold passes
at every corner (was -23.2 ps at FF), clocks pass (port skew 27.9 ps,
was 65.8 ps: the ECO gave the early port leaves clock buffers of their
own), and drc passes (the 25 overhanging V7 arrays are gone). The run
took 52 minutes at 12 threads. The setup miss grew from
-77.0 ps on 812 endpoints to -242.1 ps on 30: the ECO stage's repairs time
each net whose pins they change with no wires (`EST-0027`), so a repeater
of its slew repair came out as a delay cell (HB1xp67) and drives 31.5 fF
at 608.6 ps of slew; its other wire repeaters make the 7 capacitance
misses. See `runs/050_top_eco_routed.rst` and
`runs/051_top_eco_signoff.rst`. Run 049's full listing is in
`runs/049_top_routed_signoff.rst`.

## Flat timing

`scripts/flat_timing` times the routed top with the routed lane's netlist
and SPEF in each of the four lane instances, in sta, at the slow and fast
corners in both modes. On run 056's routed top (no ECO stage) with lane
055, whose views it was built on (run 057; figures in ps):

| Mode | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS |
|---|---|---|---|---|---|
| func | slow | -49.4 | -1,976.6 | -17.3 | -17.3 |
| func | fast | +136.5 | 0 | -8.5 | -35.5 |
| shift | slow | +3,631.6 | 0 | -3.9 | -3.9 |
| shift | fast | +3,761.6 | 0 | +4.8 | 0 |

No driver with a load lacks parasitics; 1,853 drivers without a load
have none. The worst setup path runs from lane 3's staging through its
`out_data[61]` into lane 3's output station, through the hold cell that
the top's own timing shows there; the hold misses are `ing_header[0]`
into `u_parser.ing_ready_q`, which the global-route stage already left
at -11.2 ps. On the RTL before, the top of run 050 (after its ECO stage)
with lane 044 read -299.4 ps setup, through a lane input that the top
drove at up to 1.0 ns of slew (run 051); the views now limit the slew at
every lane input (40e998b), and the worst path no longer enters a lane. The
SRAMs have typical views only, so these figures are estimates.

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`), the plan with its derivations,
  the bus plan, the integration notes and the design review table.
- The whole RTL at full size, frozen at ac4d57c with later changes: the
  merge and completion units hold their ports in two entries behind their
  own clock gates, so that the host ready inputs reach no gate enable, with
  the read slot in 16 and 8 copies (5c608df); each domain takes the other
  domain's reset only at its own clock edges, and an APB access that ends
  without PSLVERR after `core_rst_n` falls takes effect (913f172); a wheel
  scanner more than a revolution behind drops a revolution of owed ticks
  (cfc688c); the lane decides arms, base writes and reserved operations
  beside its pipeline, a closing write carries its record, the merge
  serves full stations first and the completion unit keeps four records a
  lane (5c360e1 to 068e46c), an arm sets its flag through a state table
  port of its own (f32c310), an expire behind an arm issues in the cycle
  of the arm's state write (13c97cc), the completion queues' gate enables
  come from registers (7d83334), the merge unit's write grant is a
  register (8bdeac7), and each lane's control mux keeps its own head copy,
  with three more top paths shortened for placed timing (d1e2103). The Murphi models, the Python reference model and the
  self-checking testbench meet the sign-off bars for mutants and coverage,
  in CI, which also runs the bench's long runs (a 66,000-tick completion
  stall and one lane at line rate). The survivors of both draws are
  listed with their reasons in the table above.
- The limits of RTL freeze: the lane outline (15,795 um2) placed at 53.8%,
  the top's cell count under its limit, and the lane's port budgets given
  their modes.
- The lane partition of the RTL of 13c97cc: SIGNOFF PASS on the
  126.36-um outline (run 061, built by `make` with the flow of b23a1b9;
  on earlier RTL runs 034 to 059), its views written one corner a session
  from that build, and its scan flush on the final netlist (10,208 flops
  in 4 chains). The global-route stage routes a first route that leaves
  overflow again 0.05 lower on every layer, since the repairs'
  incremental router stops on any overflow (run 061). The scan restitch moves only the part of a chain's
  `scan_out` path that serves the port alone (run 058's final lane had
  handed a shared buffer's logic load to another flop), and the ECO stage
  repairs slew misses at any corner.
- At the top on the RTL of 913f172 and cfc688c, routed by `make` to no
  router marker (run 056) and judged as routed (run 057): crossings with
  the new reset
  views, equiv, rtl, gatesim on the final netlist, lvs, the lane's LEF
  against its layout, a buffer at every switching port, levels, routing,
  structure and the port skew (46.4 ps at SS against 47.15 ps). On the
  RTL before, after the top's ECO stage (run 051): grid, ir, drc, hold at
  every corner and the clock slew at TT.
- The top's ECO stage routes with every signal wire off and the guides
  kept (run 050: 0 markers; the incremental routes of runs 048 and 050
  each stopped on an untouched pin without an access point, DRT-1231).
- Flow fixes that the closing runs need, each with its run record: the
  fast lane view on the earliest clock-to-output, a lane abstract with
  each pin open and the rest of every layer obstructed, a delay cell ahead
  of a port buffer at each input, the global-route stage's repairs inside
  the incremental route, scan chains ending on a flop at the mean clock
  arrival, hold delay cells at the data pins that hold repair leaves, the
  project's IR script fed at the sign-off points, and a designed top clock
  tree (trunk, taps, local trees, balance).
- The top's grid (M7 over each lane at about 5.2 um, M8 at 5.4 um, M9 1.9
  um wide): sign-off's ir on the ECO stage's top reads 1.13% VDD and
  1.45% VSS against 2% (run 051, estimate: typical-only SRAM models), and
  grid passes with the held cells' supply pins tied by the ECO stage.
- The top's drc after its ECO stage: no judged marker (run 051; the
  V7.AUX.1 markers of runs 049 and 057 are one-row V7 arrays where the
  lane grids' M7 straps end inside a core M8 strap, which the ECO stage
  takes out).
- `make handoff` (views of both levels with a manifest, the top's Liberty
  read back against its own timing) and the bus-plan check (the placed
  lane in CI, the routed top in `make signoff`).

Open:

- The top of the current RTL (d1e2103) is built by `make` on run 064's
  final lane views (run 066) through global route: placed +15.8 ps (TNS
  0.0 ps) against the -47-ps limit, tree stage +4.0 ps setup and -16.9 ps
  hold, global route -5.4 ps setup on one endpoint and -2.3 ps hold with
  no overflow (estimates). Its detailed route was stopped by this
  landing in its fourth pass (5,141 router markers after the third); its ECO stages, final files by `make`, whole sign-off run, flat
  timing, scan flush, latency run and bus-plan check have not run on it.
  The top's routed figures in the table are of the RTL of 913f172 and
  cfc688c, which has neither repair of the current RTL. The last finished
  layouts are the lane of runs 061 and 064 (RTL of 13c97cc) and the top of
  run 056 (RTL of 913f172 and cfc688c).
- Sprayed batches refuse 6 of 41,940 offered cycles (`lane_rate` run):
  where one lane carries most of a batch and the `out_` stations of other
  lanes are full too, the merge still serves them in turn. The rate there
  is 542.9 Gb/s, above the specification's 542.7 Gb/s and below the
  requirements' one beat per cycle.
- The Murphi lane pipeline model leaves out early expires (and so the
  arm's set behind early expires in flight and the hold after a set), the
  yield, reserved operations and two indices with ticks, which did not
  finish in 300 s (see Model checking of the message protocol).
- The top of the RTL of 913f172 and cfc688c has no ECO stage, final files
  by `make` or whole sign-off run of them yet. `make` was stopped at the top's ECO
  stage (run 056), whose full reroute takes about two hours. Judged as
  routed (run 057), it fails:
  - slack: -51.7 ps setup at SS on 181 endpoints (`ing_data[67]` into the
    parser's bus register through its input delay cell), -8.7 ps output
    setup on 7 (merge read slot to `axi_wdata`), -6.4 ps hold at FF on 5;
  - grid and ir: 848 delay cells of the tree and global-route stages are
    held, and the route's global connection left their supply pins on no
    net;
  - drc: 40 V7.AUX.1 markers where the lane grids' M7 straps end;
  - clocks: one clock pin at 64.7 ps of slew at TT (`u_core_regs.rejected[3]`);
  - electrical: one pin at 0.354 ns of slew at SS (`place11767/A`);
  - record: the recorded top figures are run 020's.
  The top's ECO stage ties the held cells' supplies, takes out the
  overhanging V7 arrays and repairs slew, setup and hold with the mixed
  parasitics of a030cdd. Its planning and ECO sessions, run by hand on
  run 056's database without the route, repair every endpoint but
  `u_parser.ing_ready_q` (-12.0 ps hold at FF with 17.0 ps of setup slack,
  which no delay cell fits), once its hold repair frees the delay cells at
  data pins (run 057, estimate); no route has followed them. The
  flow's ECO stage after it (threshold swaps, then buffers with an
  incremental route) was stopped in its second round in run 050, so
  `make` has never reached the top's final files.
- Flat timing on run 057's top with lane 055: -49.4 ps setup slow, -17.3
  ps hold slow, -8.5 ps hold fast, -3.9 ps hold slow in shift. The scan
  flush (60,736 flops in 20 chains) and the latency run (9 and 12 cycles)
  pass on run 057's netlists with lane 055's, which are not a complete
  `make` build of the top.
- A control operation can still cost ingress beats where one lane's
  fragments of different messages come back to back: a base read, context
  write or zero word that finds no free cycle for four cycles takes one
  (at most three beats an arm, one a base write). An expire takes a
  pipeline cycle, and one more when it decides right after a wheel set;
  behind an arm it issues in the cycle of the arm's state write and set,
  and loses no cycle to it (lane bench `test_expire_behind_arm`).
  Expires inside a stream of one lane's beats back to back refuse a
  beat each once the lane's two spare credits are spent (5 beats for
  seven expires in the step "arm sets under a stream"). An expire record
  needs an `out_` transfer of its own, so no change inside the lane
  removes this.
- The lane unit bench accepts a missing wheel clear only when a set
  leaves in its cycle beside the message's closing write, which holds
  while `out_ready` is high; a set meeting a clear with `out_ready` low
  would be reported as a false error. No current run reaches that case.
- The latency run's step "last entry of a write buffer" no longer reaches
  entry 3: a row now blocks drains only in its fragment's bank, so the
  rows that were meant to hold the first entries drain early. Its rate
  checks pass, but its duplicate check does not test what its comment
  says; the step "middle and last write buffer entries" reaches entries 2
  and 3.
- Bench steps that are tied to the built configuration: the step
  "rejected arm with staging full" (axi run) depends on a write pair of 2,
  an `out_` station of 2 and two staging entries, and "last entry of a
  write buffer" (latency run) on fragments that go out back to back with
  no hold; either could stop reaching its case after a pipeline change and
  still pass.
- Every ingress bit keeps needing some hold delay: the timer gives an
  input delay's reference register no common-path credit, so the 5%
  derates act on the whole insertion (about 48 ps at the fast corner; run
  045). The global route and flat timing of run 056 leave `ing_header[0]`
  into `u_parser.ing_ready_q` at -11.2 and -17.3 ps of hold.
- The lane's global-route database was not the same byte for byte in one
  of three runs (164 bytes differed; the written DEF and routing guides
  were identical). The stamps hash a database's bytes, so such a run makes
  `make` route the lane again. The lane's global route has also come out
  in two versions with different figures (runs 034 and 044 against 037
  and 041), each signed off; which one a run gives has not been traced.
- The top's detailed route takes 2 h 17 min at 12 threads on a shared
  machine (run 056; run 047: 1 h 44 min, 38.7 GB at its peak), and the
  ECO stage's full reroute about two hours more (run 050). The ingress pin
  row is 91 to 93% filled in its fullest 10-um square (runs 045 and
  046), mostly by the port buffer and delay cell that the tree stage puts
  at each input after placement.
- The top's stations stand outside their bus-plan regions: the bus-plan
  check on run 057's routed top reads 89 station misses (frag_ L2's
  station: 475 of 535 registers outside, up to 181 um), as on runs 049 and
  051, with the cut use within the plan at every cut. Holding them there
  in placement cost 96 ps of placed setup on L2's `out_` skid into the
  merge unit (run 036), which needs a register stage or a wider region
  first.
- With the revolution check the arm hold no longer shows at the ports; only
  the Murphi lane pipeline model checks it. The planned crossing of L3 by
  L2's write data on M7 is not built (review R19), and the denser M7 over
  the lanes would leave it about 450 of its 512 tracks.
- Release 1.0 is not built. The design is not signed off.

Every known miss stands in `signoff/pending` with its figure.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, mutants and coverage at the top and of the bench at the lane, model tests, the lane unit bench, the bench's long runs (`tests/bench/run.sh`: a completion stall of over 65,535 ticks and one lane at line rate), the four-state check, the bad-input tests of the project's scripts, the lane flow through placement with its checks, early sign-off of both levels and the floorplan check |
| `make function` | the sign-off function checks of the top (lock, design, bench) |
| `make model` | the ten Murphi runs (outside CI, about ten minutes on an idle machine) |
| `make lane`, `make views`, `make top` | the flow of each level through placement, and the lane's views for the top |
| `make lane-final`, `make top-final` | each level to its routed database and GDS |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, flat timing, the target scripts, the scan flush and the latency run on the netlists (hours, outside CI) |
| `make targets`, `make scan-sim`, `make netlist-latency`, `make flat-timing` | the project's own checks on the final databases |
| `make designs` | rewrites `designs/*.json` from the RTL file list |

`.ci/run` installs what CI uses and calls `make ci`. Build results go to
`build/`, which may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command (the sign-off of both
levels: only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, Python 3 with pytest, and rumur (Debian package)
for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | flow Makefile, level settings and stage scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions for the sign-off command |
| `tests/` | unit bench of the lane, model tests, four-state check, floorplan check |
| `doc/` | specification, plan, bus plan, integration notes, design review |
| `runs/` | table of runs and records of the runs that decided something |
