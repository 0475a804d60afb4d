#!/usr/bin/env python3
import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent
files = sorted(str(path.relative_to(root)) for path in (root / "rtl").glob("*.sv"))
bench_files = sorted(str(path.relative_to(root)) for path in (root / "tb").glob("nbfe_tb*.sv"))
runs = [line.strip() for line in (root / "tb" / "runs.txt").read_text().splitlines() if line.strip()]

design = {
    "top": "nbfe",
    "files": files,
    "inc": [],
    "clocks": [
        {"port": "core_clk", "period_ns": 8.138, "target_ns": 8.138},
        {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0},
    ],
    "reset": {"port": "core_rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": False}],
    "bench": {
        "top": "nbfe_tb",
        "files": bench_files,
        "inc": [],
        "data": [],
        "seconds": 40,
        "plusargs": runs,
        "timescale": "1ns/1ps",
    },
    "spec": "doc/plan.rst",
    "model": "model/Makefile",
    "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
    "platform": "ihp-sg13g2",
    "flow": {"config": "flow/config.mk", "sdc": ["constraints/nbfe_func.sdc"]},
    "goal": {"figure": "bench_sample_pairs_per_kcycle", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}
(root / "design.json").write_text(json.dumps(design, indent=2) + "\n")
