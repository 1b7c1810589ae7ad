import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL copy")
    parser.add_argument("--bench", help="folder of the patched testbench copy")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a further bench run")
    parser.add_argument("--data", action="append", default=[], help="a further data file of the bench")
    parser.add_argument("--clock", action="append", default=[], help="PORT=PERIOD_NS of a clock that a run now toggles")
    options = parser.parse_args()

    with open(options.source) as file:
        design = json.load(file)

    design["files"] = [path.replace("rtl/", options.rtl.rstrip("/") + "/", 1) for path in design["files"]]
    if options.bench:
        design["bench"]["files"] = [path.replace("tb/", options.bench.rstrip("/") + "/", 1) for path in design["bench"]["files"]]
    design["bench"]["plusargs"] += options.run
    design["bench"]["data"] += options.data
    for entry in options.clock:
        port, period = entry.split("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1:
            raise SystemExit(f"design.py: no clock {port}")
        clocks[0]["period_ns"] = float(period)

    with open(options.target, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
