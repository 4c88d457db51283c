#!/usr/bin/env python3
"""Utilization, threshold mix and cell counts of a placed or routed arauca_gv DEF."""

import argparse
import glob
import os
import re
import sys

SLVT_LIMIT = 25.0
THRESHOLDS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}


def read_masters(lef_paths):
    masters = {}
    for path in lef_paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "area": 0.0}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return masters


def read_def(path):
    units = 1000
    rows = []
    components = []
    in_components = False
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "ROW":
            site_x, site_y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x, step_y = int(words[11]), int(words[12])
            rows.append((site_x, site_y, site_x + count_x * max(step_x, 1), site_y + count_y * max(step_y, 1)))
        elif words[0] == "COMPONENTS":
            in_components = True
        elif in_components and words[:2] == ["END", "COMPONENTS"]:
            in_components = False
        elif in_components:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                if match:
                    components.append((match.group(1), match.group(2)))
                statement = ""
    return units, rows, components


def kind_of(name, master, masters):
    lef_class = masters[master]["class"]
    if lef_class.startswith("BLOCK"):
        return "macro"
    if lef_class == "CORE WELLTAP" or master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith(("SDF", "DFF", "DLL", "DHL", "ICG")):
        return "sequential"
    if re.match(r"(clkbuf|clkload|root_delay|macro_clock)", name.split("/")[-1]):
        return "clock"
    if re.match(r"hold\d", name):
        return "hold"
    return "logic"


def threshold(master):
    for suffix, name in THRESHOLDS.items():
        if master.endswith(suffix):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--csv", help="append the figures to this file as name,value lines")
    arguments = parser.parse_args()

    masters = read_masters(glob.glob(os.path.join(arguments.platform, "lef", "*.lef")))
    units, rows, components = read_def(arguments.def_file)
    if not rows or not components:
        sys.exit(f"{arguments.def_file} has no rows or no components")

    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_x1 = max(row[2] for row in rows)
    core_y1 = max(row[3] for row in rows)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / units ** 2

    counts = {}
    areas = {}
    thresholds = {}
    for name, master in components:
        if master not in masters:
            sys.exit(f"{name} has a master without a LEF: {master}")
        kind = kind_of(name, master, masters)
        counts[kind] = counts.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0.0) + masters[master]["area"]
        if kind not in ("macro", "tap", "fill"):
            vt = threshold(master)
            thresholds[vt] = thresholds.get(vt, 0) + 1

    cell_kinds = ("logic", "sequential", "clock", "hold")
    cells = sum(counts.get(kind, 0) for kind in cell_kinds)
    cell_area = sum(areas.get(kind, 0.0) for kind in cell_kinds)
    used = cell_area + areas.get("tap", 0.0) + areas.get("macro", 0.0)
    figures = [
        ("core_area_um2", f"{core_area:.1f}"),
        ("cells", cells),
        ("cell_area_um2", f"{cell_area:.1f}"),
        ("logic_cells", counts.get("logic", 0)),
        ("sequential_cells", counts.get("sequential", 0)),
        ("clock_tree_cells", counts.get("clock", 0)),
        ("hold_buffers", counts.get("hold", 0)),
        ("taps", counts.get("tap", 0)),
        ("macros", counts.get("macro", 0)),
        ("fill_and_decap_cells", counts.get("fill", 0)),
        ("utilization_pct", f"{100 * used / core_area:.1f}"),
        ("rvt_cells", thresholds.get("RVT", 0)),
        ("lvt_cells", thresholds.get("LVT", 0)),
        ("slvt_cells", thresholds.get("SLVT", 0)),
        ("slvt_pct", f"{100 * thresholds.get('SLVT', 0) / max(cells, 1):.1f}"),
    ]
    for name, value in figures:
        print(f"{name:22s} {value}")
    if arguments.csv:
        with open(arguments.csv, "a") as output:
            for name, value in figures:
                output.write(f"{name},{value}\n")

    share = 100 * thresholds.get("SLVT", 0) / max(cells, 1)
    if share > SLVT_LIMIT:
        print(f"FAIL SLVT share {share:.1f}% is over {SLVT_LIMIT}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
