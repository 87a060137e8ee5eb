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

<img src="doc/images/rxp_top_placed.png" width="300" alt="rxp_top placed">

The picture is the placed top of run 017 (lanes as abstracts, wheel SRAMs
at the north end, the spine of top logic beside the notch).

## Targets and results

Figures that rest on the typical-only SRAM models, on the lanes' abstract
views or on timing before the clock tree are estimates. No level has a
whole sign-off run yet. The RTL is frozen at commit ac4d57c.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Ingress throughput (`bench_ingress_gbps`) | at least 542.7 Gb/s | 542.9 Gb/s | bench `test=workload`, ac4d57c |
| Fragment header to AXI write request | at most 18 cycles | 9 cycles in RTL; 9 on the placed netlists of b050a9d | bench `test=latency`, ac4d57c; `scripts/netlist_latency`, 80ca1c5 |
| Wheel tick to completion record | at most 14 cycles | 12 cycles in RTL; 12 on the placed netlists of b050a9d | as above |
| Arm rate | one arm per 20.75 ns (22 fragments at line rate) | one per 20.0 ns | bench `test=registers`, ac4d57c |
| Lane setup slack, slow corner | meets 0.943 ns | +48.0 ps placed, +12.0 ps after the tree, -34.6 ps at global route | run 016, 10874f0 |
| Lane hold slack, fast corner | met | +6.7 ps after the tree, +4.1 ps at global route | run 016 |
| Lane detailed route | no markers | 0 markers; routed and extracted -22.6 ps setup, +5.1 ps hold (estimate) | run 016 |
| Top setup slack at placement, slow corner | WNS no worse than -47 ps | -90.5 ps on `scan_in[9]` into lane 2, -50.1 ps in the merge unit; the control mux select (-65.9 ps in run 012) now -0.6 ps (earlier lane views) | placement of ac4d57c |
| Top clock tree | lanes and SRAMs on the top's mean | lanes' registers 12 to 14 ps ahead of the top's mean flop, wheel SRAMs 7 to 63 ps ahead (target 40) | run 017, 10874f0 |
| Cells per lane | about 21,000 (limit 42,000) | 32,330 at synthesis, 37,692 after the tree and global route | run 016 |
| Cells at the top | about 17,000 (limit 34,000) | 76,179 at synthesis, 77,271 placed | run 017 |
| SLVT share of cells | at most 32% | lane 7.5% placed; top 5.2% placed | runs 016, 017 |
| Lane utilization | 54% at RTL freeze | 51.0% placed, 58.1% after global route (130 x 125 um, cells over core less macros) | run 016 |
| Plain channels between lanes | at most 12 um | 10.17 um gaps, which hold rows | run 017 |
| Static IR drop, lane | 1% of 0.7 V | 0.73% VDD, 0.87% VSS after the tree; 1.07% VSS at 0.63 V (estimate) | `scripts/targets/ir_drop.py`, run 011 |
| Static IR drop, top | 2% of 0.7 V | not judged: no routed top | |
| Flat timing with extracted parasitics | closes at both corners | not run: needs both levels routed | |
| Mutants caught (sign-off) | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | ac4d57c |
| Coverage (sign-off) | 90% of lines and branches | 99.88% of lines, 99.23% of branches | ac4d57c |
| Protocol models (`make model`) | no error | messages 8.7 M states, lane pipeline 1.2 M states, no error; the runs with a check removed find their faults | 8740e56 |

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`), the plan with its derivations,
  the bus plan, the integration notes and the design review table, with
  the cases R16 to R19 of a second review.
- The whole RTL at full size, frozen at ac4d57c, the Murphi models, the
  Python reference model and the self-checking testbench (twelve runs in
  about 26 s), which meets the sign-off bars for mutants and coverage.
  Coverage is part of CI.
- Scan swap and stitch at both levels, and the chains ordered again by
  clock leaf once the tree is built. A flush of every chain of both levels
  passed on the placed databases of run 012 and earlier.
- Flow stages from placement to GDS, with an ECO stage on the routed
  database (`flow/scripts/10_eco.tcl`), the lane and SRAM clock feeds at
  the top, the project's target scripts and the flat timing script, each
  seen to fail on a bad input.

Open:

- The lane routes with no markers (run 016) and reads -22.6 ps setup and
  +5.1 ps hold on its extracted parasitics. Six threshold swaps fix the
  setup, but the ECO stage's incremental route broke down (909,462
  markers) and was stopped, so the lane has no final database, GDS, routed
  views or whole sign-off run yet.
- The top is placed and its tree built (run 017), but not routed, so it
  has no GDS, no whole sign-off run and no IR figure. Its placed timing
  misses -47 ps by 44 ps on a scan input into lane 2 and by 3 ps in the
  merge unit, and it is 2.2 times its size estimate and over its
  sign-off size bar.
- The planned crossing of L3 by L2's write data on M7 cannot be built,
  since the global router gives M7 over a lane no capacity (review R19);
  the whole bus stays in the spine, which routes globally at 70% of cut A.
- The lane outline stays 130 x 125 um, which is 51% placed against the 54%
  that would make it 124.4 um wide.
- With the revolution check the arm hold no longer shows at the ports; only
  the Murphi lane pipeline model checks it.
- No flat timing, no gate-level sign-off runs. The design is not signed
  off.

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
