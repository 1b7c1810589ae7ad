#!/usr/bin/env python3
"""Write design.json and the 1.2 GHz grade's design_1200mhz.json from the RTL file list and the bench's
list of runs, or check that they are current."""

import argparse
import json
import sys
from pathlib import Path

TOP = "saharsa_mpr"

# The grade's cases that follow the core period stand in their own folder of tests/cases, and it adds
# one run of its own. Release 1.4 adds the mincount run. The grade's bench is then at sign-off's bound
# of twelve runs, so its mincount run stands as an extra bench in signoff/saharsa_mpr_1200mhz.toml.
GRADES = {
    "design.json": {"core_ns": 0.941, "sdc": "constraints/func.sdc", "folder": None, "runs": ["+test=mincount"]},
    "design_1200mhz.json": {"core_ns": 0.833, "sdc": "constraints/func_1200mhz.sdc", "folder": "1200mhz", "runs": ["+test=guard"]},
}


def clocks(core_ns):
    return [
        {"port": "core_clk", "period_ns": core_ns, "target_ns": core_ns},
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


def in_folder(root, runs, folder):
    """Point every run whose case files stand in tests/cases/FOLDER at that folder, as tb/run_bench.sh does."""
    if folder is None:
        return runs
    moved = []
    for run in runs:
        words = run.split()
        for index, word in enumerate(words):
            name = word.split("=", 1)[1] if word.startswith("+test=") else None
            if name and (root / "tests/cases" / folder / f"{name}.stim").exists():
                words[index] = f"+test={folder}/{name}"
        moved.append(" ".join(words))
    return moved


def design(root, grade):
    bench_files = lines_of(root / "tb/files.f") or ["tb/saharsa_mpr_tb.sv"]
    runs = in_folder(root, lines_of(root / "tb/runs.txt") + grade["runs"], grade["folder"])
    return {
        "top": TOP,
        "files": lines_of(root / "rtl/files.f"),
        "inc": [],
        "clocks": clocks(grade["core_ns"]),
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
        "flow": {"config": "flow/flow.mk", "sdc": [grade["sdc"]]},
        "goal": None,
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".")
    parser.add_argument("--check", action="store_true", help="fail if a design JSON differs from what the lists give")
    args = parser.parse_args()
    root = Path(args.root)
    faults = []
    for name, grade in GRADES.items():
        content = design(root, grade)
        text = json.dumps(content, indent=2) + "\n"
        target = root / name
        if not args.check:
            target.write_text(text)
            continue
        if not target.exists() or target.read_text() != text:
            faults.append(f"{name} is out of date with rtl/files.f, tb/files.f, tb/runs.txt or the grade's cases: run 'make design'")
        missing = [path for path in content["bench"]["data"] if not (root / path).exists()]
        if missing:
            faults.append(f"{name} names case files that do not exist: {' '.join(missing)}")
        if not faults:
            print(f"{name} is current")
    if faults:
        sys.exit("\n".join(faults))


if __name__ == "__main__":
    main()
