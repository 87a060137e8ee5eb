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

<img src="doc/images/rxp_top_routed.png" width="300" alt="rxp_top routed">

The picture is the routed top of run 047 on the 126.36-um lanes, drawn by
`flow/scripts/image.py` from run 049's final DEF: the lane column (three
lanes) and the fourth lane in the short leg as abstracts (hatched), the
four wheel SRAMs along the north edge, and the spine of top logic and its
wiring (solid) between the column and the notch, which is the empty
rectangle at the east. `doc/images/rxp_top_placed.png` is the placed top
of run 046, drawn by `make images`.

## Targets and results

Figures that rest on the typical-only SRAM models or on the lanes'
abstract views are estimates. The limits changed at RTL freeze: the lane
outline is now 126.36 x 125 um (15,795 um2 against the 15,800-um2 goal),
and the top's cell limit is 140,000. The lane is signed off on that
outline (run 044, built by `make` from b87f648 on a new machine with run
034's figures; also runs 037 and 041). The
top on lane 044's final views (run 046, built by `make` from 3a17ba2) is
routed to no marker (run 047) and judged as routed, without an ECO, by a
whole sign-off run (run 049): SIGNOFF FAIL on grid, ir, drc, slack,
clocks, electrical and record. The top's ECO stage (`10_top_eco`, run 048)
does not yet finish: its incremental route stops on one pin (DRT-1231).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Ingress throughput (`bench_ingress_gbps`) | at least 542.7 Gb/s | 542.9 Gb/s | bench `test=workload`, 5c608df |
| Fragment header to AXI write request | at most 18 cycles | 9 cycles in RTL; 9 on the routed netlists of top 047 with lane 044 | bench `test=latency`, 5c608df; `scripts/netlist_latency`, run 049 |
| Wheel tick to completion record | at most 14 cycles | 12 cycles in RTL; 12 on the routed netlists of top 047 with lane 044 | as above |
| Arm rate | one arm per 20.75 ns (22 fragments at line rate) | one per 20.0 ns | bench `test=registers`, ac4d57c |
| Lane outline | at most 15,800 um2 | 126.36 x 125 um = 15,795 um2 | 6be9a4e |
| Lane placed utilization | 54% within about a point | 53.8% placed (cells over core less macros), 62.2% final | runs 030, 034 |
| Lane setup, slow corner | meets 0.943 ns | +7.1 ps in the whole sign-off run of the routed lane (routed -16.0 ps, +6.3 ps after 6 threshold swaps in its ECO stage, as in run 034; runs 037 and 041, whose global route differed: +6.8 ps) (estimate) | run 044, b87f648 |
| Lane hold | met at every corner | +4.3 ps at the fast corner in the sign-off run (runs 037 and 041: +5.7 ps) (estimate) | run 044, b87f648 |
| Lane clock slew at TT | at most 60 ps | 33.1 ps, no pin over; port registers 36.3 ps from the mean at SS against 47 ps | run 044, b87f648 |
| Lane sign-off (`signoff run`, whole) | SIGNOFF PASS | SIGNOFF PASS, 29 groups passed (also runs 034, 037 and 041; run 019 on 130 um: FAIL on clocks and electrical) | run 044, b87f648 |
| Top setup at placement, slow corner | WNS no worse than -47 ps | -137.1 ps (TNS -837.4 ps) on lane 3's control message head into the control muxes' `head_ready`, on lane 044's final views (run 042 on lane 041: -60.4 ps; run 031: -55.4 ps); +0.2 ps after the tree stage's repairs | run 046, 3a17ba2 |
| Top tree, port registers from the mean | within 47 ps at every corner | sign-off port skew 65.8 ps at SS, 53.4 ps at TT, 45.9 ps at FF, one register over (`u_merge.g_entry[0].addr[9]`) on the routed top (run 020: 84.3 ps); clock slew at TT 58.7 ps, no pin over 60; the tree stage's placement estimate read -52.5 to +17.9 ps (estimate) | run 049 on run 047; run 046, 3a17ba2 |
| Top timing at global route | meets 0.943 ns, hold met | -2.0 ps setup (TNS -3.1 ps) and -11.1 ps hold at the fast corner, both on `ing_data` into the parser's bus register, no overflow at the first route, 243 delay cells at data pins and 395 resized, on lane 044's final views (run 043 on lane 041: -8.3 / -17.9 ps after 1,968 delay cells and 1,682 resized, and a whole reroute) (estimate) | run 046, 3a17ba2; run 043, 49e8b09 |
| Top routed timing | meets 0.943 ns, hold met | -77.0 ps setup at SS (lane 2's outputs into its output station, 812 endpoints; lane 2's clock pin 134 ps after its target once extracted), -27.1 ps output setup, -23.2 ps hold at FF, in the sign-off run of the routed top with no ECO; routed to no marker in 1 h 44 min of detailed route at 12 threads (estimate) | run 049 on run 047 (3a17ba2 up to the route) |
| Cells per lane | about 32,500 (limit 42,000) | 32,532 at synthesis, 38,877 final (10,449 flops) | runs 019, 037 |
| Cells at the top | about 70,000 (limit 140,000) | 70,306 by the sign-off count at synthesis (run 020); 99,142 in the routed netlist of run 047, lanes not counted | run 020; run 049 |
| SLVT share of cells | at most 32% | lane 8.0% final (run 037); top 6.9% placed, 6.6% final (run 020) | `scripts/targets`, runs 037 and 020 |
| Plain channels between lanes | at most 12 um | 10.17 um gaps, which hold rows | run 017 |
| Static IR drop, lane | 1% of 0.7 V | 0.31% VDD, 0.32% VSS in the sign-off run (runs 037, 041 and 044); the project's script reads 0.68% and 0.69% (0.84% and 0.85% at 0.63 V) on lane 037 inside run 038's top (estimate) | run 044, b87f648; `scripts/targets/ir_drop.py` |
| Static IR drop, top | 2% of 0.7 V | 1.13% VDD, 1.45% VSS in sign-off's ir on the routed top of run 047 (each lane at its run's 41.07 mW), on a copy whose held delay cells have their supply pins tied (the whole run stopped there with an error); the project's script read 1.47% and 1.60% on run 038's global route (estimate) | run 049; run 038, ea491cc |
| Flat timing with extracted parasitics | closes at both corners | routed top of run 047 with lane 044: -175.4 ps setup slow (lane 2's fragment station into its payload through the lane's input hold cell), -9.0 ps hold slow, -32.6 ps hold fast; shift -20.4 ps hold fast (estimate) | `scripts/flat_timing`, run 049 |
| Top sign-off (`signoff run`, whole) | SIGNOFF PASS | SIGNOFF FAIL: grid, ir, drc (54 V7.AUX.1), slack, clocks, electrical (117 slew pins at SS), record; lvs, routing, macros, levels and 19 more pass | run 049 on run 047 |
| Mutants caught (sign-off) | 26 of 30, 14 of 20 in control | pass (three survivors in lane and clock-gate code) | 5c608df |
| Coverage (sign-off) | 90% of lines and branches | pass | 5c608df |
| Protocol models (`make model`) | no error | messages 8.7 M states, lane pipeline 1.2 M states, no error | 8740e56 |

## Sign-off runs

Lane, run 044, whole (`signoff run signoff/rxp_lane.toml`), on the
126.36-um outline, built by `make` from b87f648, SIGNOFF PASS::

    PASS  clocks       10 of 10 items passed
            port_skew/func/SS/core_clk: 0.03626 ns (at most 0.04715)
            slew/func/TT: 33.062 ps (at most 60)
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.30829 % (at most 1); drop/VSS: 0.31714 %
    electrical slew/func/SS: 0 pins over; worst 0.3156 ns (at most 0.32)
    figures: setup_slack_ns=0.007054 hold_slack_ns=0.004309 cell_area_um2=7101.7 power_mw=41.069
    SIGNOFF PASS rxp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took about 12 minutes. Run 044 rebuilt the lane by `make` on a
new machine; its global route came out as run 034's, not as runs 037's
and 041's, and the later stages followed run 034 (see
`runs/044_lane_rebuild_three.rst`). Run 041 rebuilt the lane from the
current flow on a new machine and gave every figure of run 037 (see
`runs/041_lane_head_rebuild.rst`). Run 037 rebuilt run 034's flow on a new
machine: every stage up to global route gave the same or nearly the same
figures, and the detailed route differed (see `runs/037_lane_rebuild.rst`).
Run 019 on the 130-um outline had failed clocks (port skew 54.3 ps, 54
clock pins over 60 ps at TT) and electrical (35 slew pins behind the input
delay cells); the port buffers, the leaf split by reach, the port-register
retap and the chain ends on the mean closed them (runs 019 to 034). The
scan flush (`scripts/scan_shift_sim rxp_lane`) passes on run 044's final
netlist: 4 chains of 2,612 and 2,613 flops, 10,449 in all.

Top, run 049: the routed top of run 047 (lane 044's views, no ECO) taken
to final files by hand and judged whole (`signoff run signoff/rxp_top.toml
-D top=...`), SIGNOFF FAIL::

    FAIL  grid         fail pins: 2500 supply pins are on no net of their kind: hold_pin_8_cts_0/VDD, ...
    FAIL  electrical   fail slew/func/SS: 117 pins over; worst _087261_/Y 0.4312 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.076961 ns, u_lane2/out_data[364] to g_lane[2].u_out_station.g_entry[1].data[364]
                       fail output_setup/func/SS: -0.027125 ns, u_merge.read_slot[12] to axi_wdata[432]
                       fail hold/func/FF: -0.023167 ns, g_lane[2].u_ctl_station.out_data[63] to u_lane2/ctl_msg[5]
    ERROR ir           the current of hold_pin_8_cts_0 and 1249 more cannot be counted, since their supply pins are on no supply net
    PASS  lvs          7 of 7 items passed
    FAIL  clocks       fail port_skew/func/SS/core_clk: 0.065794 ns (at most 0.04715); 1 of 2286 port registers over
                       slew/func/TT: 58.66 ps (at most 60)
    FAIL  drc          fail rule/V7.AUX.1: 54 of 'V7 must be inside M7 and M8' at (120.37, 270.93) in rxp_top and 53 more
    PASS  levels       1 of 1 items passed
    FAIL  record       (the recorded figures are run 020's)
    SIGNOFF FAIL rxp_top (not signed off): 23 passed; failed: grid, ir, drc, slack, clocks, electrical, record

The run took 48 minutes at 12 threads. The supply pins belong to the
1,250 delay cells at data pins, which are held dont_touch, and
`global_connect` skips held cells; with them tied in a copy, grid, lvs
and ir pass (IR 1.13% VDD, 1.45% VSS). The slack misses are those that
the project's own extraction read on the same database to 0.1 ps. Against
run 020 (130-um lanes), lvs (6 shorts), macros (12 LEF differences), the
40 ports without a buffer, levels and the clock slew at TT (323.5 ps) are
closed. See `runs/049_top_routed_signoff.rst`.

## Flat timing

`scripts/flat_timing` times the routed top with the routed lane's netlist
and SPEF in each of the four lane instances, in sta, at the slow and fast
corners in both modes. On the routed top of run 047 with lane 044, whose
views it was built on, with the held cells' supply pins tied (run 049;
figures in ps):

| Mode | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS |
|---|---|---|---|---|---|
| func | slow | -175.4 | -18,011.5 | -9.0 | -49.8 |
| func | fast | +130.3 | 0 | -32.6 | -2,054.6 |
| shift | slow | +3,637.5 | 0 | +3.7 | 0 |
| shift | fast | +3,753.9 | 0 | -20.4 | -86.3 |

No driver with a load lacks parasitics; 1,821 drivers without a load have
none. The worst setup path runs from lane 2's fragment station into lane
2's payload entries through the lane's input hold cell (HB4xp67, 750.7 ps)
and port buffer; the top's timing on the lane's slow view reads +138.5 ps
on that side, and the difference is not traced. Run 020 with lane 018 read
-45.4 ps setup and -65.1 ps hold. The fast lane view takes the earliest
clock-to-output arrival and the slow view the latest, so hold at the slow
corner on the views stays optimistic and flat timing remains the check for
it. The SRAMs have typical views only, so these figures are estimates.

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`), the plan with its derivations,
  the bus plan, the integration notes and the design review table.
- The whole RTL at full size, frozen at ac4d57c with one later change: the
  merge and completion units hold their ports in two entries behind their
  own clock gates, so that the host ready inputs reach no gate enable, with
  the read slot in 16 and 8 copies (5c608df). The Murphi models, the Python
  reference model and the self-checking testbench meet the sign-off bars
  for mutants and coverage, in CI.
- The limits of RTL freeze: the lane outline (15,795 um2) placed at 53.8%,
  the top's cell count under its limit, and the lane's port budgets given
  their modes.
- The lane partition: SIGNOFF PASS on the 126.36-um outline (run 044,
  built by `make` from b87f648; before it runs 034, 037 and 041), its
  views written one corner a session from that build, and its scan flush
  on the final netlist.
- At the top, on the routed top of run 047 (run 049): lvs (run 020: six
  shorts at the lanes' edges), the lane's LEF against its layout, a buffer
  at every switching port, levels, routing, and the clock slew at TT
  (58.7 ps, limit 60).
- Flow fixes that the closing runs need, each with its run record: the
  fast lane view on the earliest clock-to-output, a lane abstract with
  each pin open and the rest of every layer obstructed, a delay cell ahead
  of a port buffer at each input, the global-route stage's repairs inside
  the incremental route, scan chains ending on a flop at the mean clock
  arrival, hold delay cells at the data pins that hold repair leaves, the
  project's IR script fed at the sign-off points, and a designed top clock
  tree (trunk, taps, local trees, balance).
- The top's grid (M7 over each lane at about 5.2 um, M8 at 5.4 um, M9 1.9
  um wide): sign-off's ir on run 047's routed top, with the held cells'
  supply pins tied, reads 1.13% VDD and 1.45% VSS against 2% (run 049,
  estimate: typical-only SRAM models).
- `make handoff` (views of both levels with a manifest, the top's Liberty
  read back against its own timing) and the bus-plan check (the placed
  lane in CI, the routed top in `make signoff`).

Open:

- The top is not SIGNOFF PASS. Its first sign-off run on the 126.36-um
  lanes (run 049, the routed top of run 047 with no ECO) fails on:
  - slack: -77.0 ps setup at SS on lane 2's outputs into its output
    station and -23.2 ps hold at FF into lane 2. Extracted after the
    route, lane 2's feed hops took 110 to 144 ps each and its clock pin
    came 134 ps after its target (lanes 0 and 3: 36 and 30 ps), where the
    tree stage's placement estimate had put it within 10 ps; a hold cell
    of the global route drove 326 ps of slew into two station entries.
  - clocks: port skew 65.8 ps at SS on one register
    (`u_merge.g_entry[0].addr[9]`); the clock slew at TT passes (58.7 ps).
  - electrical: 117 pins over 0.32 ns of slew at SS.
  - grid and ir: 1,250 held delay cells had their supply pins on no net,
    since `global_connect` skips dont_touch cells; tied in a copy, grid,
    lvs and ir pass (1.13% / 1.45%). The top's ECO stage now ties them;
    the stages shared with the lane (in the lane's stamps) do not yet.
  - drc: 54 V7.AUX.1 markers in one row above the column's third lane.
  - record: the recorded figures are run 020's, and run 049 is not a
    `make` build, so it was not recorded.
- The top's own ECO stage (`10_top_eco`, run 048) plans the fixes of the
  clock on the routed database (lane 0, 2 and 3 feeds lose 1, 4 and 1
  delay cells; five early port leaves get clock buffers) and the slew,
  setup and hold repair (no setup miss and +5.0 ps hold by its estimate),
  but its incremental detailed route stops at 60% of its first pass with
  DRT-1231 on one completion flop's scan enable pin, in both runs; the
  cause is not found. So `make` stops at that stage for the top, and the
  routed top and its sign-off run of run 049 were made by hand from run
  047's routed database (`runs/049_top_routed_signoff.rst`).
- Every ingress bit keeps needing some hold delay: the timer gives an
  input delay's reference register no common-path credit, so the 5%
  derates act on the whole insertion (about 48 ps at the fast corner; run
  045).
- The lane's global-route database was not the same byte for byte in one
  of three runs (164 bytes differed; the written DEF and routing guides
  were identical). The stamps hash a database's bytes, so such a run makes
  `make` route the lane again. The lane's global route has also come out
  in two versions with different figures (runs 034 and 044 against 037
  and 041), each signed off; which one a run gives has not been traced.
- The top's detailed route now reaches no marker (run 047: 34,062 markers
  after the first pass, 4,900 after the second, 173 after the fourth, none
  after the seventeenth, 1 h 44 min at 12 threads, 38.4 GB at its peak),
  with the supply vias above M7 held out of the router. The ingress pin
  row is still 91 to 93% filled in its fullest 10-um square (runs 045 and
  046), mostly by the port buffer and delay cell that the tree stage puts
  at each input after placement.
- The top's stations stand outside their bus-plan regions: the bus-plan
  check on run 049's routed top reads 89 station misses (run 031: 29 on
  its placement), with the cut use within the plan at every cut. Holding
  them there in placement cost 96 ps of placed setup on L2's `out_` skid
  into the merge unit (run 036), which needs a register stage or a wider
  region first.
- Flat timing on the new pair: -175.4 ps setup slow, -32.6 ps hold fast
  (run 049); the worst setup path runs through lane 2's input hold cell,
  where the top's timing on the lane's slow view reads +138.5 ps, and the
  difference is not traced. The scan flush (60,758 flops in 20 chains) and the latency
  run (9 and 12 cycles) pass on run 047's routed netlists with lane 044's,
  which are not a `make` build. Release 1.0 is not built.
- With the revolution check the arm hold no longer shows at the ports; only
  the Murphi lane pipeline model checks it. The planned crossing of L3 by
  L2's write data on M7 is not built (review R19), and the denser M7 over
  the lanes would leave it about 450 of its 512 tracks.
- The design is not signed off.

Every known miss stands in `signoff/pending` with its figure.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, mutants and coverage at the top and of the bench at the lane, model tests, the lane unit bench, the four-state check, the bad-input tests of the project's scripts, the lane flow through placement with its checks, early sign-off of both levels and the floorplan check |
| `make function` | the sign-off function checks of the top (lock, design, bench) |
| `make model` | the five Murphi runs (outside CI, about nine minutes) |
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
