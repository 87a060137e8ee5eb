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

The picture is the routed top of run 020: the lane column and lane 3 in the
short leg as abstracts, the wheel SRAMs at the north end, the spine of top
logic beside the notch. `doc/images/rxp_top_placed.png` is the placed top of
run 046 on the 126.36-um lanes, drawn by `make images`.

## Targets and results

Figures that rest on the typical-only SRAM models or on the lanes'
abstract views are estimates. The limits changed at RTL freeze: the lane
outline is now 126.36 x 125 um (15,795 um2 against the 15,800-um2 goal),
and the top's cell limit is 140,000. The lane is signed off on that
outline (run 044, built by `make` from b87f648 on a new machine with run
034's figures; also runs 037 and 041). The
top on lane 044's final views (run 046, built by `make` from 3a17ba2,
with the tree stage's port leaves and gate sizing of run 045) reaches the
global route with no overflow at -2.0 ps setup and -11.1 ps hold, and no
top on the 126.36-um lanes is routed to the end; the only routed top is
run 020 on the 130-um lanes, and its rows say so.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Ingress throughput (`bench_ingress_gbps`) | at least 542.7 Gb/s | 542.9 Gb/s | bench `test=workload`, 5c608df |
| Fragment header to AXI write request | at most 18 cycles | 9 cycles in RTL; 9 on the routed netlists of top 020 with lane 018 (RTL before the port entries) | bench `test=latency`, 5c608df; `scripts/netlist_latency`, 6c380b5 |
| Wheel tick to completion record | at most 14 cycles | 12 cycles in RTL; 12 on the routed netlists of top 020 with lane 018 | as above |
| Arm rate | one arm per 20.75 ns (22 fragments at line rate) | one per 20.0 ns | bench `test=registers`, ac4d57c |
| Lane outline | at most 15,800 um2 | 126.36 x 125 um = 15,795 um2 | 6be9a4e |
| Lane placed utilization | 54% within about a point | 53.8% placed (cells over core less macros), 62.2% final | runs 030, 034 |
| Lane setup, slow corner | meets 0.943 ns | +7.1 ps in the whole sign-off run of the routed lane (routed -16.0 ps, +6.3 ps after 6 threshold swaps in its ECO stage, as in run 034; runs 037 and 041, whose global route differed: +6.8 ps) (estimate) | run 044, b87f648 |
| Lane hold | met at every corner | +4.3 ps at the fast corner in the sign-off run (runs 037 and 041: +5.7 ps) (estimate) | run 044, b87f648 |
| Lane clock slew at TT | at most 60 ps | 33.1 ps, no pin over; port registers 36.3 ps from the mean at SS against 47 ps | run 044, b87f648 |
| Lane sign-off (`signoff run`, whole) | SIGNOFF PASS | SIGNOFF PASS, 29 groups passed (also runs 034, 037 and 041; run 019 on 130 um: FAIL on clocks and electrical) | run 044, b87f648 |
| Top setup at placement, slow corner | WNS no worse than -47 ps | -137.1 ps (TNS -837.4 ps) on lane 3's control message head into the control muxes' `head_ready`, on lane 044's final views (run 042 on lane 041: -60.4 ps; run 031: -55.4 ps); +0.2 ps after the tree stage's repairs | run 046, 3a17ba2 |
| Top tree, port registers from the mean | within 47 ps at every corner | -52.5 to +17.9 ps at the slow corner (axi leaves 52.5 ps early), -40.3 to +13.7 ps at the fast corner, placement estimate; tree stage +0.2 ps setup, -13.7 ps hold at the fast corner (`ing_header[1]` into `ing_ready_q`); run 045 on lane 044's global-route views: -39.4 to +20.5 ps slow, ingress bus register 13 to 29 ps ahead of the mean (run 043: 61 ps after it) (estimate) | run 046, 3a17ba2; run 045 |
| Top timing at global route | meets 0.943 ns, hold met | -2.0 ps setup (TNS -3.1 ps) and -11.1 ps hold at the fast corner, both on `ing_data` into the parser's bus register, no overflow at the first route, 243 delay cells at data pins and 395 resized, on lane 044's final views (run 043 on lane 041: -8.3 / -17.9 ps after 1,968 delay cells and 1,682 resized, and a whole reroute) (estimate) | run 046, 3a17ba2; run 043, 49e8b09 |
| Top routed timing | meets 0.943 ns, hold met | not routed on the 126.36-um lanes (run 038's detailed route stalled; runs 040 and 043 were each cut off in their third pass); run 020 (130 um): -11.5 ps setup, -55.1 ps hold in its sign-off run (estimate) | runs 038, 040, 043, 020 |
| Cells per lane | about 32,500 (limit 42,000) | 32,532 at synthesis, 38,877 final (10,449 flops) | runs 019, 037 |
| Cells at the top | about 70,000 (limit 140,000) | 70,306 by the sign-off count at synthesis | run 020 |
| SLVT share of cells | at most 32% | lane 8.0% final (run 037); top 6.9% placed, 6.6% final (run 020) | `scripts/targets`, runs 037 and 020 |
| Plain channels between lanes | at most 12 um | 10.17 um gaps, which hold rows | run 017 |
| Static IR drop, lane | 1% of 0.7 V | 0.31% VDD, 0.32% VSS in the sign-off run (runs 037, 041 and 044); the project's script reads 0.68% and 0.69% (0.84% and 0.85% at 0.63 V) on lane 037 inside run 038's top (estimate) | run 044, b87f648; `scripts/targets/ir_drop.py` |
| Static IR drop, top | 2% of 0.7 V | the project's script, fed at the sign-off points with each lane's power at its pins, reads 1.47% VDD and 1.60% VSS on run 038's global route with the committed grid (1.81% and 1.97% at 0.63 V) (estimate); run 020's sign-off run (old grid, no lane power): 2.55% VDD, 2.89% VSS | run 038, ea491cc; run 020 |
| Flat timing with extracted parasitics | closes at both corners | run 020 with lane 018: -45.4 ps setup slow, -60.8 ps hold slow, -65.1 ps hold fast | `scripts/flat_timing`, 9e5e359 |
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

Top, run 020, whole, with the lane of run 018 whose views it was built on
(`signoff run signoff/rxp_top.toml -D top=... -D lane=...`), SIGNOFF FAIL::

    FAIL  lvs          6 of 7 items passed
            fail shorts: 6 shorts: frag_data[515] to frag_data[783], ... to the inside of u_lane2, ...
    FAIL  macros       10 of 11 items passed
            fail lef/rxp_lane: 12 differences from the LEF that the layout was made with
    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 153 pins over; worst _125607_/A 1.053 ns (at most 0.32)
            fail port_buffers: 40 ports meet logic with no buffer or pad between
    FAIL  slack        38 of 45 items passed
            fail setup/func/SS: -0.011528 ns, g_lane[2].u_out_station.read_pointer to u_merge.w_data[26]
            fail hold/func/SS: -0.05507 ns, ing_header[0] to u_parser.ing_ready_q
    FAIL  clocks       11 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.084265 ns (at most 0.04715)
            fail slew/func/TT: 323.54 ps (at most 60); 107 of 18968 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.5514 % (at most 2), at g_lane[1].u_wheel.u_ram.u_ram
    FAIL  levels       0 of 1 items passed
    SIGNOFF FAIL rxp_top (not signed off): 21 passed; failed: macros, ir, lvs, slack, clocks, electrical, levels; open: size

drc, routing, structure, crossings, equiv, rtl, gatesim, bench, mutants,
coverage, corners, constrained, sdc and exceptions passed. The shorts and
the LEF difference come from the lane abstract, which obstructed each layer
only over the extent of the lane's shapes, so the top routed in strips along
the lanes' edges where a later lane has metal; the abstract now obstructs
every layer over the whole outline except a hole around each pin. The slew comes from one tie cell that drove 64 outputs,
now one tie cell per load. See `runs/020_top_first_route.rst`.

## Flat timing

`scripts/flat_timing` times the routed top with the routed lane's netlist
and SPEF in each of the four lane instances, in sta, at the slow and fast
corners in both modes. On the top of run 020 with the lane of run 018,
whose views the top was built on (figures in ps):

| Mode | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS |
|---|---|---|---|---|---|
| func | slow | -45.4 | -571.3 | -60.8 | -32,385.1 |
| func | fast | +165.5 | 0 | -65.1 | -70,523.1 |
| shift | slow | +3,699 | 0 | -56.7 | -56.7 |
| shift | fast | +3,814 | 0 | -57.2 | -134.2 |

No driver with a load lacks parasitics; 1,471 drivers without a load
(unread inputs, unread SRAM outputs, the tree's load cells) have none. The
worst setup path runs from the top's fragment station into lane 2's
payload entries. Flat timing shows hold misses on lane 3's staging outputs
into the top's output station (-58.8 ps slow) that the top's own timing on
the lane's abstract views did not show: write_timing_model gives every
clock-to-output arc the latest arrival (out_data[467]: 473 ps in the fast
view, 254 ps in the routed netlist). The fast view now takes the earliest
arrival; the slow view keeps the latest, so hold at the slow corner on the
views stays optimistic and flat timing remains the check for it. The SRAMs have typical views only,
so these figures are estimates. An earlier run of the script read each SPEF
in a way that left the parasitics unused, and its figures were not valid.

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
- The lane partition: SIGNOFF PASS on the 126.36-um outline (run 034,
  and again in runs 037 and 041, each built by `make` on a new machine,
  041 from 0ab1710), its views
  written one corner a session from that build, and its scan flush on the
  final netlist.
- Flow fixes that the closing runs need, each with its run record: the
  fast lane view on the earliest clock-to-output, a lane abstract with
  each pin open and the rest of every layer obstructed, a delay cell ahead
  of a port buffer at each input, the global-route stage's repairs inside
  the incremental route, scan chains ending on a flop at the mean clock
  arrival, hold delay cells at the data pins that hold repair leaves, the
  project's IR script fed at the sign-off points, and a designed top clock
  tree (trunk, taps, local trees, balance).
- The top's grid (M7 over each lane at about 5.2 um, M8 at 5.4 um, M9 1.9
  um wide) holds the IR split in the project's script on run 038's global
  route: top 1.47% VDD and 1.60% VSS, lane 0.68% and 0.69% (estimate, not
  yet on a routed top or by the sign-off run).
- `make handoff` (views of both levels with a manifest, the top's Liberty
  read back against its own timing) and the bus-plan check (the placed
  lane in CI, the routed top in `make signoff`).

Open:

- The top is not SIGNOFF PASS, and no sign-off run has judged a top on the
  126.36-um lanes. Run 038 (on lane 037's global-route views) reached
  global route with no overflow at -106.8 ps setup on the ingress inputs,
  behind hold delay cells stacked over three stages, and -18.1 ps hold at
  the fast corner. The hold step now resizes a pin's cell instead of
  stacking, and hold cells on failing setup paths take faster flavours:
  run 039 on the same placement and the final lane views reaches global
  route at -2.5 ps setup and -13.5 ps hold at the fast corner with no
  overflow (run 038: -106.8 / -18.1 ps), and is not yet routed. The final lane views move the lane clock pins'
  target from 409.6 to 457.8 ps, so run 038 was balanced to the wrong
  lane latency.
- The top rebuilt by `make` on lane 041 (run 042, after the machine and
  its build folder were replaced) reached global route in run 043 at
  -8.3 ps setup and -17.9 ps hold at the fast corner on `ing_data`, after
  1,968 delay cells at data pins and 1,682 resized, with the parser's
  ingress bus register clocked 61 ps after the core mean. The tree stage
  now measures each port group by its latest leaf, closes its leaves up
  with delay cells, and sizes clock gates up for slew (3a17ba2). On
  lane 044's global-route views (run 045) the ingress register moved 13 to
  29 ps ahead of the mean and global route took 236 delay cells at data
  pins, with no overflow, at -32.1 ps setup (`ing_header[1]` into
  `ing_ready_q`) and -2.9 ps hold. On lane 044's final views (run 046,
  tree stage +0.2 ps setup, -13.7 ps hold) the axi port group keeps
  leaves 52.5 ps ahead of the mean at the slow corner, over the 47 ps
  limit: the step delays only buffers that drive registers alone. Every
  ingress bit keeps needing some hold delay: the timer gives an input
  delay's reference register no common-path credit, so the 5% derates act
  on the whole insertion (about 48 ps at the fast corner; run 045). Run
  046's global route reads -2.0 ps setup and -11.1 ps hold at the fast
  corner, both on `ing_data` into the parser (243 delay cells at data
  pins, 395 resized), with no overflow; its database waits for the
  detailed route.
  The bus-plan check reads 29 station misses on run 042's placement.
- The lane's global-route database was not the same byte for byte in one
  of three runs (164 bytes differed; the written DEF and routing guides
  were identical). The stamps hash a database's bytes, so such a run makes
  `make` route the lane again. The lane's global route has also come out
  in two versions with different figures (runs 034 and 044 against 037
  and 041), each signed off; which one a run gives has not been traced.
- The top's detailed route on the new grid stalled in its first pass
  (run 038: 10% after a minute, then 62 minutes without progress while
  memory grew to 39 GB) and was stopped. Probes on the same database
  passed 30% in about 3 minutes without the grid's M8-to-M9 via arrays, so
  the route stage now holds those vias out of the router and puts them
  back after it. Run 040 (run 039 routed that way) passed its first two
  passes in 59 minutes (23,826 then 3,765 markers) and was cut off in the
  third when the machine was replaced. Run 043 on the rebuilt top took 56
  minutes for its first pass (35,729 markers) and 88 for its second (5,680),
  and was cut off in the third: the ingress pin row, 92%
  filled with delay cells in its fullest 10-um square, needs room first.
  With fewer delay cells at data pins it is still 91 to 93% filled (runs
  045 and 046), mostly by the port buffer and delay cell that the tree stage puts
  at each input after placement. A partial placement blockage over the
  row stopped placement (the detailed placer's check counts the tap cells
  under it as out of rows; run 046); placing those cells before global
  placement is the next measure.
- The top's stations stand outside their bus-plan regions (29 misses on
  run 031). Holding them there in placement cost 96 ps of placed setup on
  L2's `out_` skid into the merge unit (run 036), which needs a register
  stage or a wider region first.
- Flat timing, the latency run and the scan flush of the new pair at the
  top; release 1.0.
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
