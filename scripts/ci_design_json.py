#!/usr/bin/env python3
"""Write design.json from the RTL file list and the bench's list of runs, or check that it is current."""

import argparse
import json
import sys
from pathlib import Path

TOP = "saharsa_mpr"
CLOCKS = [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "dsp_clk", "period_ns": 1.25, "target_ns": 1.25},
    *({"port": f"lane_clk{lane}", "period_ns": 2.352, "target_ns": 2.352} for lane in range(8)),
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0},
]


def lines_of(path):
    """The words of a list file, one entry a line, without blank lines and comments."""
    if not path.exists():
        return []
    entries = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line and not line.startswith("#"):
            entries.append(line)
    return entries


def case_files(runs):
    """The stimulus and expectation files that the runs read, in run order."""
    files = []
    for run in runs:
        for word in run.split():
            if word.startswith("+test="):
                name = word.split("=", 1)[1]
                files += [f"tests/cases/{name}.stim", f"tests/cases/{name}.exp"]
    return files


def design(root):
    bench_files = lines_of(root / "tb/files.f") or ["tb/saharsa_mpr_tb.sv"]
    runs = lines_of(root / "tb/runs.txt")
    return {
        "top": TOP,
        "files": lines_of(root / "rtl/files.f"),
        "inc": [],
        "clocks": CLOCKS,
        "reset": {"port": "core_rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "dsp_rst_n", "active": "low", "sync": False}]
        + [{"port": f"lane_rst_n{lane}", "active": "low", "sync": False} for lane in range(8)],
        "bench": {
            "top": f"{TOP}_tb",
            "files": bench_files,
            "inc": [],
            "data": case_files(runs),
            "plusargs": runs,
        },
        "spec": "doc/plan.rst",
        "model": "model/saharsa_mpr_model.py",
        "macros": ["fakeregfile_128x64"],
        "platform": "asap7",
        "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
        "goal": None,
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".")
    parser.add_argument("--check", action="store_true", help="fail if design.json differs from what the lists give")
    args = parser.parse_args()
    root = Path(args.root)
    text = json.dumps(design(root), indent=2) + "\n"
    target = root / "design.json"
    if args.check:
        if not target.exists() or target.read_text() != text:
            sys.exit("design.json is out of date with rtl/files.f, tb/files.f or tb/runs.txt: run 'make design'")
        print("design.json is current")
        return
    target.write_text(text)


if __name__ == "__main__":
    main()
