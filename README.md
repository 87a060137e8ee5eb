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

The picture is the placed top of run 007 (lanes as abstracts, wheel SRAMs at
the north end, spine of top logic beside the notch).

## Targets and results

Figures that rest on the typical-only SRAM models, and timing before the
clock tree, are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Ingress throughput (`bench_ingress_gbps`) | at least 542.7 Gb/s | 542.9 Gb/s | bench `test=workload`, CI of 1b494e0 |
| Fragment header to AXI write request | at most 18 cycles | 9 cycles | bench `test=latency`, CI of 1b494e0 |
| Wheel tick to completion record | at most 14 cycles | 12 cycles | bench `test=latency`, CI of 1b494e0 |
| Lane setup slack at placement, slow corner | WNS no worse than -47 ps | +63.6 ps, TNS 0 | run 009, CI of 1b494e0 |
| Top setup slack at placement, slow corner | WNS no worse than -47 ps | -227.2 ps, TNS -37.7 ns | run 007, 65c05c6 |
| Cells per lane at synthesis | about 21,000 (limit 42,000) | 32,214 (10,430 flops), `STAGING_ENTRIES` 2 | run 009, CI of 1b494e0 |
| Cells at the top at synthesis | about 17,000 (limit 34,000) | 72,273 | run 007, 65c05c6 |
| SLVT share of cells | at most 32% | lane 7.8%, top 4.0% after placement | runs 009, 007 |
| Lane utilization | 54% at RTL freeze | 49.4% placed (130 x 125 um) | run 009 |
| Plain channels between lanes | at most 12 um | 10.0 um | run 007 floorplan |
| Static IR drop | lane 1%, top 2% | not run yet | |
| Flat timing with extracted parasitics | closes at both corners | not run yet | |
| Mutants caught (sign-off) | 85% of 30, 70% of 20 in control | 20 of 30 (66.7%), control passed | CI of 1b494e0 |
| Protocol models (`make model`) | no error | messages 4.8 M states, lane pipeline 1.2 M states, no error | dd02d54 |

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`), the plan with its derivations,
  the bus plan, the integration notes and the design review table.
- The whole RTL at full size, the Murphi models of the message protocol and
  the lane pipeline, a Python reference model with its tests, and a
  self-checking top-level testbench of twelve runs written from the
  specification.
- Constraints by mode (`func`, `shift`) for both levels, scan swap and
  stitch by placement, and both levels synthesized and placed on a designed
  floorplan at the real clock. The lane meets the placement target.

Open:

- Top timing: placed WNS -227 ps against the -47 ps target. The worst paths
  run from `axi_wready`/`axi_awready` through the merge unit's load decision,
  and through the wheel walk and the APB address decode (runs 005 and 007).
- Size: the lane is 53% and the top 325% over the plan's estimates. The
  top's sign-off size bar (1.5 times the locked 34,000) is exceeded. The
  causes are listed in `signoff/pending`.
- Mutants: 20 of 30 caught against the bar of 85%. Each survivor in
  `mutants.csv` needs a sharper bench check. Coverage is not in CI yet.
- Clock trees, routing, GDS, the whole sign-off run, gate-level runs, IR
  and flat timing have not been run. The design is not signed off.

Every known miss stands in `signoff/pending` with its figure.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design and bench at both levels (and mutants at the top), model tests, the lane unit bench, the four-state check, the lane flow through placement with its checks, early sign-off of both levels, the floorplan check and its bad-input test |
| `make function` | the sign-off function checks of the top (lock, design, bench) |
| `make model` | both Murphi models (outside CI, about three minutes) |
| `make lane`, `make views`, `make top` | the flow of each level through placement, and the lane's views for the top |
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
