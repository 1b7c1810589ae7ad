#!/usr/bin/env python3
import argparse
import os
import re
import sys

SLVT_LIMIT = 28.0           # percent of the standard cells
UTILIZATION = 53.0          # percent at the start, cells with scan and macros over the core
UTILIZATION_TOLERANCE = 0.5
ASPECT = 2.5                # die width over height
ASPECT_TOLERANCE = 0.01
PHYSICAL_ONLY = ("CORE WELLTAP", "CORE SPACER")


class Unreadable(Exception):
    pass


def read_lef(paths):
    cells = {}
    sites = {}
    name = None
    site = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"class": "", "size": None}
                elif words[0] == "SITE" and name is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if name is not None:
                        cells[name]["size"] = size
                    elif site is not None:
                        sites[site] = size
                elif words[0] == "CLASS" and name is not None and not cells[name]["class"]:
                    cells[name]["class"] = " ".join(words[1:])
                elif words[0] == "END" and len(words) == 2 and words[1] in (name, site):
                    name = None
                    site = None
    return cells, sites


def read_def(path):
    layout = {"dbu": None, "die": None, "rows": [], "components": []}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if match:
        layout["dbu"] = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if match:
        layout["die"] = [int(value) for value in match.groups()]
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, columns, rows, step_x, step_y = match.groups()
        layout["rows"].append((site, int(x), int(y), int(columns), int(rows), int(step_x), int(step_y)))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        raise Unreadable(f"{path} has no COMPONENTS section")
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: unparsed component statement: {statement.strip()[:80]}")
        layout["components"].append(words[2])
    if len(layout["components"]) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(layout['components'])} components where the header says {section.group(1)}")
    if layout["dbu"] is None or layout["die"] is None or not layout["rows"]:
        raise Unreadable(f"{path} lacks its units, die area or rows")
    return layout


def flavour(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description="Threshold mix of the final cells, starting utilization and outline.")
    parser.add_argument("final", help="DEF of the final design")
    parser.add_argument("--start", required=True, help="DEF of the floorplan with scan flops, before placement")
    parser.add_argument("--lef-dir", required=True, help="the platform's LEF folder")
    parser.add_argument("--result", required=True, help="file for the figures")
    arguments = parser.parse_args()

    try:
        for path in (arguments.final, arguments.start):
            if not os.path.isfile(path):
                raise Unreadable(f"{path} is missing")
        lefs = [os.path.join(arguments.lef_dir, f"asap7sc7p5t_28_{kind}_1x_220121a.lef") for kind in ("R", "L", "SL")]
        lefs.append(os.path.join(arguments.lef_dir, "fakeregfile_128x64.lef"))
        cells, sites = read_lef(lefs)
        final = read_def(arguments.final)
        start = read_def(arguments.start)

        # THRESHOLD MIX
        counts = {"R": 0, "L": 0, "SL": 0}
        for master in final["components"]:
            cell = cells.get(master)
            if cell is None:
                raise Unreadable(f"{master} is in no LEF")
            if cell["class"] in PHYSICAL_ONLY or cell["class"].startswith("BLOCK"):
                continue
            kind = flavour(master)
            if kind is None:
                raise Unreadable(f"{master} has no threshold flavour")
            counts[kind] += 1
        total = sum(counts.values())
        if total == 0:
            raise Unreadable(f"{arguments.final} holds no standard cells")
        slvt = 100.0 * counts["SL"] / total

        # STARTING UTILIZATION
        # Rows are cut under the macros, so the core is the box around them.
        dbu = start["dbu"]
        x0 = min(row[1] for row in start["rows"]) / dbu
        y0 = min(row[2] for row in start["rows"]) / dbu
        x1 = max(row[1] + row[3] * row[5] for row in start["rows"]) / dbu
        y1 = max(row[2] / dbu + sites[row[0]][1] for row in start["rows"])
        core_area = (x1 - x0) * (y1 - y0)
        used = 0.0
        for master in start["components"]:
            cell = cells.get(master)
            if cell is None or cell["size"] is None:
                raise Unreadable(f"{master} is in no LEF")
            if cell["class"] not in PHYSICAL_ONLY:
                used += cell["size"][0] * cell["size"][1]
        utilization = 100.0 * used / core_area

        # OUTLINE
        aspects = {}
        for name, layout in (("start", start), ("final", final)):
            x0, y0, x1, y1 = layout["die"]
            aspects[name] = (x1 - x0) / (y1 - y0)
    except (Unreadable, OSError, KeyError, ValueError, ZeroDivisionError) as error:
        print(f"check_cells: FAIL (cannot read: {error})")
        return 1

    failures = []
    if slvt > SLVT_LIMIT:
        failures.append(f"SLVT {slvt:.2f}% > {SLVT_LIMIT:g}%")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"starting utilization {utilization:.2f}%, not {UTILIZATION:g}%")
    for name, aspect in aspects.items():
        if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
            failures.append(f"{name} outline {aspect:.3f}:1, not {ASPECT:g}:1")

    with open(arguments.result, "w") as handle:
        handle.write(f"# {os.path.basename(arguments.final)}, starting from {arguments.start}\n")
        handle.write(f"cells\t{total}\nrvt_cells\t{counts['R']}\nlvt_cells\t{counts['L']}\nslvt_cells\t{counts['SL']}\n")
        handle.write(f"slvt_pct\t{slvt:.2f}\nstart_utilization_pct\t{utilization:.2f}\n")
        handle.write(f"start_aspect\t{aspects['start']:.4f}\nfinal_aspect\t{aspects['final']:.4f}\n")
        handle.write(f"verdict\t{'FAIL' if failures else 'PASS'}\n")

    print(f"cells {total}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} ({slvt:.2f}%)")
    print(f"starting utilization {utilization:.2f}%, outline {aspects['start']:.3f}:1 at the start, {aspects['final']:.3f}:1 final")
    if failures:
        print(f"check_cells: FAIL ({', '.join(failures)})")
        return 1
    print("check_cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
