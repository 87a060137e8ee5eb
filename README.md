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

The picture is the routed top of run 050 on the 126.36-um lanes (the
top's ECO stage with its full reroute), drawn by `flow/scripts/image.py`
from run 051's final DEF: the lane column (three
lanes) and the fourth lane in the short leg as abstracts (hatched), the
four wheel SRAMs along the north edge, and the spine of top logic and its
wiring (solid) between the column and the notch, which is the empty
rectangle at the east. `doc/images/rxp_top_placed.png` is the placed top
of run 046, drawn by `make images`.

## Targets and results

Figures that rest on the typical-only SRAM models or on the lanes'
abstract views are estimates. The limits changed at RTL freeze: the lane
outline is now 126.36 x 125 um (15,795 um2 against the 15,800-um2 goal),
and the top's cell limit is 140,000.

The RTL of the top changed after its last layout: each clock domain now
takes the other domain's reset only at its own clock edges, an APB access
that ends without PSLVERR after `core_rst_n` falls takes effect (913f172),
and a wheel scanner more than a revolution behind drops a revolution of
owed ticks instead of losing ticks (cfc688c). The lane's RTL did not
change. Both levels are being laid out anew by `make` on a new machine:
the lane was rebuilt from 108fb79 (run 055) with the figures of runs 044
and 054, and the top on the new RTL (run 056) is placed: -8.7 ps setup,
TNS -42.1 ps (estimate). Its tree stage was running when this was
written. Every other top figure below is therefore of the RTL
before 913f172: the routed top of run 050 judged whole in run 051, and
the top on the slew-limited lane views at global route (run 053).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Ingress throughput (`bench_ingress_gbps`) | at least 542.7 Gb/s (543 Gb/s in the requirements) | 542.9 Gb/s on the balanced workload; missed where one lane's beats come back to back: 534.0 and 536.2 Gb/s for one lane's messages in order, 514.8 Gb/s for a 256-fragment message under eight arms of its lane, 542.6 Gb/s for sustained in-order batches of 16 messages and 541.5 Gb/s sprayed (a lane decides one operation a cycle; see Interface, Flow control and rates) | bench `test=workload`, ccf9cfa; `tests/bench/run.sh lane_rate`, ccf9cfa |
| Fragment header to AXI write request | at most 18 cycles | 9 cycles in RTL; 9 on the routed netlists of top 050 (ECO stage, RTL before 913f172) with lane 044 | bench `test=latency`, ccf9cfa; `scripts/netlist_latency`, run 051 |
| Wheel tick to completion record | at most 14 cycles | 12 cycles in RTL; 12 on the routed netlists of top 050 with lane 044 | as above |
| Arm rate | one arm per 20.75 ns (22 fragments at line rate) | one per 20.0 ns | bench `test=registers`, ac4d57c |
| Lane outline | at most 15,800 um2 | 126.36 x 125 um = 15,795 um2 | 6be9a4e |
| Lane placed utilization | 54% within about a point | 53.8% placed (cells over core less macros), 62.2% final | runs 030, 034 |
| Lane setup, slow corner | meets 0.943 ns | +7.1 ps in the whole sign-off run of the routed lane (routed -16.0 ps, +6.3 ps after 6 threshold swaps in its ECO stage, as in run 034; runs 037 and 041, whose global route differed: +6.8 ps) (estimate) | run 044, b87f648 |
| Lane hold | met at every corner | +4.3 ps at the fast corner in the sign-off run (runs 037 and 041: +5.7 ps) (estimate) | run 044, b87f648 |
| Lane clock slew at TT | at most 60 ps | 33.1 ps, no pin over; port registers 36.3 ps from the mean at SS against 47 ps | run 044, b87f648 |
| Lane sign-off (`signoff run`, whole) | SIGNOFF PASS | SIGNOFF PASS, 29 groups passed (also runs 034, 037, 041 and 054, the last routed again by `make` from f61dc72 with the same figures; run 055, rebuilt by `make` from 108fb79 on a new machine, SIGNOFF PASS with the same figures; run 019 on 130 um: FAIL on clocks and electrical) | run 044, b87f648; run 054, f61dc72; run 055, 108fb79 |
| Top setup at placement, slow corner | WNS no worse than -47 ps | -8.7 ps (TNS -42.1 ps) on the RTL of 913f172 and cfc688c with lane 055's views (run 056); on the RTL before, -13.2 ps (TNS -68.0 ps) on lane 044's views with input slew limits; 0.0 ps after the tree stage's repairs (run 046 on the views without them: -137.1 ps, TNS -837.4 ps; run 031: -55.4 ps) | run 056, 108fb79; run 053, 8dac493; run 046, 3a17ba2 |
| Top tree, port registers from the mean | within 47 ps at every corner | sign-off port skew 27.9 ps at SS, 23.8 ps at TT, 22.5 ps at FF, no register over (run 049 before the ECO: 65.8 ps); clock slew at TT 53.9 ps, no pin over 60 | run 051 on run 050, e62d2d3 |
| Top timing at global route | meets 0.943 ns, hold met | -17.1 ps setup (TNS -38.4 ps, lane 3's wheel walk bits into its control mux) and -6.6 ps hold at the fast corner (`ing_data` into the parser), no overflow, 14 delay cells at data pins and 359 resized, on lane 044's views with input slew limits (estimate; run 053, 7035354); before: -2.0 ps setup (TNS -3.1 ps) and -11.1 ps hold at the fast corner, both on `ing_data` into the parser's bus register, no overflow at the first route, 243 delay cells at data pins and 395 resized, on lane 044's views without the limits (run 046; run 043 on lane 041: -8.3 / -17.9 ps after 1,968 delay cells and 1,682 resized, and a whole reroute) (estimate) | run 053, 7035354; run 046, 3a17ba2; run 043, 49e8b09 |
| Top routed timing | meets 0.943 ns, hold met | hold met at every corner (run 049: -23.2 ps at FF); setup -242.1 ps at SS on 30 endpoints, through a repeater that the ECO stage's slew repair added as HB1xp67 on a net that it timed without wires (608.6 ps of slew), and -23.1 ps output setup (merge read slot to `axi_awaddr`); before the ECO -77.0 ps on 812 endpoints (run 049); the ECO stage routed to no marker at its third try, every signal wire rerouted in 2 h 01 min at 12 threads (estimate) | run 051 on run 050, e62d2d3 |
| Cells per lane | about 32,500 (limit 42,000) | 32,532 at synthesis, 38,877 final (10,449 flops) | runs 019, 037 |
| Cells at the top | about 70,000 (limit 140,000) | 70,306 by the sign-off count at synthesis (run 020); 99,228 in the routed netlist of run 050, lanes not counted | run 020; run 051 |
| SLVT share of cells | at most 32% | lane 8.0% final (run 037); top 6.9% placed, 6.6% final (run 020) | `scripts/targets`, runs 037 and 020 |
| Plain channels between lanes | at most 12 um | 10.17 um gaps, which hold rows | run 017 |
| Static IR drop, lane | 1% of 0.7 V | 0.31% VDD, 0.32% VSS in the sign-off run (runs 037, 041 and 044); the project's script reads 0.68% and 0.69% (0.84% and 0.85% at 0.63 V) on lane 037 inside run 038's top (estimate) | run 044, b87f648; `scripts/targets/ir_drop.py` |
| Static IR drop, top | 2% of 0.7 V | 1.13% VDD, 1.45% VSS in sign-off's ir on the ECO stage's top (each lane at its run's 41.07 mW; run 049 gave the same on a patched copy); the project's script read 1.47% and 1.60% on run 038's global route (estimate) | run 051 on run 050, e62d2d3 |
| Flat timing with extracted parasitics | closes at both corners | top 050 with lane 044: -299.4 ps setup slow (lane 2's fragment station into its payload through the lane's input hold cell, which the top drives at up to 1.0 ns of slew), -14.8 ps hold slow, -2.4 ps hold fast; shift passes (+27.9 / +1.8 ps hold); run 049: -175.4 / -32.6 ps (estimate) | `scripts/flat_timing`, run 051 |
| Top sign-off (`signoff run`, whole) | SIGNOFF PASS | SIGNOFF FAIL: slack (-242.1 ps setup, -23.1 ps output setup), electrical (52 slew, 7 capacitance pins), record; grid, ir, drc, clocks, lvs, levels, routing and 20 more pass (run 049: also grid, ir, drc and clocks failed) | run 051 on run 050, e62d2d3 |
| Mutants caught (sign-off) | 26 of 30, 14 of 20 in control | pass: 29 of 30 and 18 of 20 in control; survivors 20 (a lane clock gate's clock), 91 (a lane bitmap bank's drain choice) and 107 (the lane's push of fragments and expires) | ccf9cfa |
| Coverage (sign-off) | 90% of lines and branches | pass | ccf9cfa |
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

Top, run 051: the database of the top's ECO stage (run 050, by `make`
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
corners in both modes. On the top of run 050 (the ECO stage's database)
with lane 044, whose views it was built on (run 051; figures in ps):

| Mode | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS |
|---|---|---|---|---|---|
| func | slow | -299.4 | -12,061.6 | -14.8 | -71.3 |
| func | fast | +133.1 | 0 | -2.4 | -9.4 |
| shift | slow | +3,646.5 | 0 | +27.9 | 0 |
| shift | fast | +3,760.5 | 0 | +1.8 | 0 |

Run 049 (run 047's top, no ECO) read -175.4 / -9.0 / -32.6 ps in func and
-20.4 ps hold in shift at the fast corner. No driver with a load lacks
parasitics; 1,821 drivers without a load have none. The worst setup path
runs from lane 2's fragment station into lane 2's payload through the
lane's input hold cell (HB4xp67, 826.8 ps), whose input the top drives
through a long wire. The cause is in the lane's views as built (run 044):
their setup and hold at an input are single values, not tables of input
slew, and the input pins carry no slew limit, so neither the top's
repairs nor its sign-off see the slew at a lane pin. On run 047's top,
300 of the 2,448 lane inputs saw more than 320 ps, up to 1.0 ns. The
views now give every input pin a `max_transition` of 320 ps less the
lane's own wire (40e998b); no top has yet been built on them. The ECO
stage took lane 2's clock 92 ps earlier, which made that path worse. The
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
  (cfc688c). The Murphi models, the Python reference model and the
  self-checking testbench meet the sign-off bars for mutants and coverage,
  in CI, which also runs the bench's long runs (a 66,000-tick completion
  stall and one lane at line rate).
- The limits of RTL freeze: the lane outline (15,795 um2) placed at 53.8%,
  the top's cell count under its limit, and the lane's port budgets given
  their modes.
- The lane partition: SIGNOFF PASS on the 126.36-um outline (run 055,
  built by `make` from 108fb79 on a new machine; before it runs 034, 037,
  041, 044 and 054, with the same figures since run 044), its
  views written one corner a session from that build, and its scan flush
  on the final netlist.
- At the top, on the routed top of run 047 (run 049) and its ECO stage
  (run 051): lvs (run 020: six shorts at the lanes' edges), the lane's LEF
  against its layout, a buffer at every switching port, levels, routing,
  the clock slew at TT (58.7 ps, limit 60), and, in run 051, grid, ir and
  hold at every corner.
- The top's ECO stage routes: a route that stops on a pin without an
  access point (DRT-1231) is run again with that net unrouted, then with
  every signal wire off and the guides kept (run 050: 0 markers at the
  third try).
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
- The top's clocks: port skew 27.9 ps at SS against 47.15 ps and clock
  slew 53.9 ps at TT, no register or pin over (run 051).
- The top's drc: no judged marker (run 051; run 049's 54 V7.AUX.1 markers
  were 25 one-row V7 arrays where the lane grids' M7 straps end inside a
  core M8 strap, which the ECO stage now takes out).
- `make handoff` (views of both levels with a manifest, the top's Liberty
  read back against its own timing) and the bus-plan check (the placed
  lane in CI, the routed top in `make signoff`).

Open:

- The top has not been laid out on the RTL of 913f172 and cfc688c. Its
  build by `make` (run 056) was started on lane 055's views and is to be
  taken through detailed route, both ECO stages, final files and a whole
  sign-off run, then flat timing, the scan flush and the latency run.
  Sign-off's crossings check has not yet read a netlist with the new reset
  views. `u_core_up_apb.stage2`, the APB domain's view of the core reset,
  has no clear, so the scan swap takes it into a chain like any plain flop.
- Ingress misses 543 Gb/s where one lane's beats come back to back, and
  the specification's 542.7 Gb/s on sustained batches with arms written
  meanwhile (542.6 Gb/s in order, 541.5 Gb/s sprayed; `lane_rate` run).
  A lane decides one operation a cycle, so each completed message costs
  it a cycle and each arm, base write or early expire that acts two. The
  interface now states that rule; meeting the rate needs a lane that
  decides a record or an arm beside a fragment.
- A core-domain register read that ends within 20 ns after `core_rst_n`
  falls ends without PSLVERR and returns its value from before the reset
  (the interface says so). After a completion stall of more than 65,536
  ticks, a message whose row the held walk left unread can close up to 256
  revolutions after the walk resumes (never before its deadline).
- The bench's twelve sign-off runs take about 60 s together, over the 40 s
  that sign-off asks for (gatesim and mutants are slower for it).

- The top is not SIGNOFF PASS. Its sign-off run on the ECO stage's
  database (run 051) fails on:
  - slack: -242.1 ps setup at SS on 30 endpoints and -23.1 ps output
    setup on 43. The ECO stage's repairs time every net whose pins they
    change with no wires (`EST-0027`); one repeater of its slew repair came
    out as a delay cell (HB1xp67) on 31.5 fF of routed wire. Before the
    ECO, -77.0 ps on 812 endpoints (run 049).
  - electrical: 52 slew pins at SS (run 049: 117) and 7 capacitance pins,
    the latter all wire repeaters of the ECO stage.
  - record: the recorded figures are run 020's; run 051 is not a `make`
    build and was not recorded.
- `make` stops short of the top's final files: the flow's ECO stage after
  the top's own (threshold swaps, then buffers with an incremental route)
  took setup from -242.1 to -78.9 ps in its first round and was stopped
  by hand in its second for want of time (run 050). Run 051's final files
  were made from the top's ECO stage database by hand.
- The top's ECO stage now times the nets that its repairs change on the
  placement estimate and every other net on the extracted SPEF, keeps the
  delay cells out of slew and setup repair, and starts the global router
  after the repairs (a030cdd). On run 047's database with run 050's plan
  it inserts no delay cell as a repeater (run 050: 21) and leaves 1,240
  nets to route (run 052); no route or extraction has followed yet.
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
  check on run 051's routed top reads 89 station misses, as on run 049's (run 031: 29
  on its placement), with the cut use within the plan at every cut. Holding
  them there in placement cost 96 ps of placed setup on L2's `out_` skid
  into the merge unit (run 036), which needs a register stage or a wider
  region first.
- Flat timing on top 050 with lane 044: -299.4 ps setup slow, -14.8 ps
  hold slow, -2.4 ps hold fast; shift passes (run 051). The setup miss is
  the slew that the top brings to lane inputs (up to 1.0 ns), which the
  lane's views as built neither limit nor model; the views now carry a
  limit on every input (40e998b), and the top is being built again on
  them (run 053).
  The scan flush (60,758 flops in 20 chains) and the latency run (9 and 12
  cycles) pass on run 050's netlists with lane 044's, which are not a
  complete `make` build. Release 1.0 is not built.
- With the revolution check the arm hold no longer shows at the ports; only
  the Murphi lane pipeline model checks it. The planned crossing of L3 by
  L2's write data on M7 is not built (review R19), and the denser M7 over
  the lanes would leave it about 450 of its 512 tracks.
- No top on the slew-limited views has been routed: run 053 (RTL before
  913f172) reached global route, and its database was lost with the
  machine. The top's ECO stage with the mixed parasitics of a030cdd has
  not yet run on a routed top.
- The design is not signed off.

Every known miss stands in `signoff/pending` with its figure.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, mutants and coverage at the top and of the bench at the lane, model tests, the lane unit bench, the bench's long runs (`tests/bench/run.sh`: a completion stall of over 65,535 ticks and one lane at line rate), the four-state check, the bad-input tests of the project's scripts, the lane flow through placement with its checks, early sign-off of both levels and the floorplan check |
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
