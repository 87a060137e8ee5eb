#!/usr/bin/env python3
"""Writes designs/rxp_top.json and designs/rxp_lane.json from the RTL file lists."""

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

PRIMITIVES = ["rtl/rxp_clock_gate.sv", "rtl/rxp_sync.sv", "rtl/rxp_reset_sync.sv"]
LANE_SRAMS = ["rtl/rxp_sram_256x64.sv", "rtl/rxp_sram_256x128.sv"]
TOP_SRAMS = ["rtl/rxp_sram_256x256.sv"]

BENCH_RUNS = [
    "+test=workload",
    "+test=latency",
    "+test=races",
    "+test=axi",
    "+test=reset_core",
    "+test=reset_apb",
    "+test=reset_both +seed=7",
    "+test=reset_crossing",
    "+test=registers",
    "+test=random +seed=1",
    "+test=random +seed=2",
    "+test=random +seed=3",
]


def rtl(pattern):
    return sorted(str(path.relative_to(ROOT)) for path in ROOT.glob(pattern))


def main():
    lane = ["rtl/rxp_lane.sv"] + [name for name in rtl("rtl/rxp_lane_*.sv")]
    top_units = [name for name in rtl("rtl/rxp_*.sv")
                 if name not in lane + PRIMITIVES + LANE_SRAMS + TOP_SRAMS and name != "rtl/rxp_top.sv"]
    top_units.append("rtl/rxp_top.sv")
    bench_files = ["tb/rxp_tb.sv"]

    common = {
        "inc": [],
        "spec": "doc/interface.rst",
        "model": "model/rxp_model.py",
        "platform": "asap7",
        "lineage": {"kind": "own", "documents": []},
    }
    top = {
        "top": "rxp_top",
        "files": PRIMITIVES + LANE_SRAMS + TOP_SRAMS + lane + top_units,
        "clocks": [
            {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
            {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0},
        ],
        "reset": {"port": "core_rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": False}],
        "bench": {"top": "rxp_tb", "files": bench_files, "inc": ["tb"], "data": [],
                  "timescale": "1ns/1ps", "plusargs": BENCH_RUNS},
        "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x256", "rxp_lane"],
        "flow": {"config": "flow/rxp_top/config.mk", "sdc": ["constraints/rxp_top.func.sdc"]},
        "goal": {"figure": "bench_ingress_gbps", "claimed": None},
        **common,
    }
    lane_design = {
        "top": "rxp_lane",
        "files": ["rtl/rxp_clock_gate.sv"] + LANE_SRAMS + lane,
        "clocks": [{"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943}],
        "reset": {"port": "core_rst_n", "active": "low", "sync": True},
        "bench": {"top": "rxp_tb", "files": ["rtl/rxp_sync.sv", "rtl/rxp_reset_sync.sv"] + TOP_SRAMS + top_units + bench_files,
                  "inc": ["tb"], "data": [], "timescale": "1ns/1ps", "instance": "dut.u_lane0", "plusargs": BENCH_RUNS},
        "macros": ["fakeram_256x64", "fakeram_256x128"],
        "flow": {"config": "flow/rxp_lane/config.mk", "sdc": ["constraints/rxp_lane.func.sdc"]},
        "goal": {"figure": "cells", "claimed": None},
        **common,
    }
    order = ["top", "files", "inc", "clocks", "reset", "more_resets", "bench", "spec", "model", "macros",
             "platform", "flow", "goal", "lineage"]
    for name, design in (("rxp_top", top), ("rxp_lane", lane_design)):
        text = json.dumps({key: design[key] for key in order if key in design}, indent=2) + "\n"
        path = ROOT / "designs" / f"{name}.json"
        if "--check" in sys.argv:
            if path.read_text() != text:
                sys.exit(f"{path.relative_to(ROOT)} is out of date: run scripts/design_json.py")
        else:
            path.write_text(text)


if __name__ == "__main__":
    main()
