#!/usr/bin/env python3
"""Utilization, threshold mix and cell counts of a placed or routed arauca_gv DEF."""

import argparse
import glob
import os
import re
import sys

from write_chains import InputError, check_count, declared_count, numbered_lines

SLVT_LIMIT = 25.0
THRESHOLDS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}


def read_masters(lef_paths):
    """Class and area of every macro, and the size of every site."""
    masters = {}
    sites = {}
    for path in lef_paths:
        name = None
        site = None
        for number, line in numbered_lines(path, "LEF"):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "area": 0.0}
                elif words[0] == "SITE" and name is None and words[-1] != ";":
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[:2] == ["END", site]:
                    site = None
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
            except (ValueError, IndexError):
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()[:80]}'") from None
    return masters, sites


def read_def(path):
    units = 1000
    rows = []
    components = []
    section = None
    declared = None
    statement = ""
    ended = False
    for number, line in numbered_lines(path, "DEF"):
        words = line.split()
        if not words:
            continue
        try:
            if section is None and words[0] == "UNITS":
                units = int(words[3])
            elif section is None and words[0] == "ROW":
                rows.append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                             "count_x": int(words[7]), "count_y": int(words[9]),
                             "step_x": int(words[11]), "step_y": int(words[12])})
            elif section is None and words[0] == "COMPONENTS":
                section = "COMPONENTS"
                declared = declared_count(path, number, words)
            elif section is None and words[:2] == ["END", "DESIGN"]:
                ended = True
            elif section and words[:2] == ["END", "COMPONENTS"] and not statement:
                check_count(path, section, declared, len(components))
                section = None
            elif section:
                if not statement and words[0] != "-":
                    raise ValueError(line)
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                    if not match:
                        raise ValueError(statement)
                    components.append((match.group(1), match.group(2)))
                    statement = ""
        except (ValueError, IndexError):
            raise InputError(f"{path}:{number}: cannot parse '{line.strip()[:80]}'") from None
    if declared is None:
        raise InputError(f"{path} has no COMPONENTS section")
    if section is not None or not ended:
        raise InputError(f"{path} ends before END DESIGN")
    if not rows or not components:
        raise InputError(f"{path} has no rows or no components")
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
    try:
        return report(arguments)
    except InputError as error:
        print(f"FAIL {error}")
        return 2


def report(arguments):
    lef_paths = sorted(glob.glob(os.path.join(arguments.platform, "lef", "*.lef")))
    if not lef_paths:
        raise InputError(f"no LEF under {os.path.join(arguments.platform, 'lef')}")
    masters, sites = read_masters(lef_paths)
    units, rows, components = read_def(arguments.def_file)

    # A row of one site's height gives a vertical step of 0, so its top is
    # taken from the site.
    for row in rows:
        if row["site"] not in sites:
            raise InputError(f"no LEF defines site {row['site']}")
        width, height = (round(size * units) for size in sites[row["site"]])
        row["x1"] = row["x"] + (row["count_x"] - 1) * row["step_x"] + width
        row["y1"] = row["y"] + (row["count_y"] - 1) * row["step_y"] + height
    core_x0 = min(row["x"] for row in rows)
    core_y0 = min(row["y"] for row in rows)
    core_x1 = max(row["x1"] for row in rows)
    core_y1 = max(row["y1"] for row in rows)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / units ** 2

    counts = {}
    areas = {}
    thresholds = {}
    sequential_slvt = 0
    for name, master in components:
        if master not in masters:
            raise InputError(f"{name} has a master without a LEF: {master}")
        kind = kind_of(name, master, masters)
        counts[kind] = counts.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0.0) + masters[master]["area"]
        if kind not in ("macro", "tap", "fill"):
            vt = threshold(master)
            thresholds[vt] = thresholds.get(vt, 0) + 1
            sequential_slvt += kind == "sequential" and vt == "SLVT"

    cell_kinds = ("logic", "sequential", "clock", "hold")
    cells = sum(counts.get(kind, 0) for kind in cell_kinds)
    cell_area = sum(areas.get(kind, 0.0) for kind in cell_kinds)
    used = cell_area + areas.get("tap", 0.0) + areas.get("macro", 0.0)
    share = 100 * thresholds.get("SLVT", 0) / max(cells, 1)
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
        ("slvt_sequential_cells", sequential_slvt),
        ("slvt_pct", f"{share:.1f}"),
    ]
    for name, value in figures:
        print(f"{name:22s} {value}")
    if arguments.csv:
        with open(arguments.csv, "a") as output:
            for name, value in figures:
                output.write(f"{name},{value}\n")

    if share > SLVT_LIMIT:
        print(f"FAIL SLVT share {share:.1f}% is over {SLVT_LIMIT}%")
        return 1
    print(f"SLVT share {share:.1f}% is within {SLVT_LIMIT}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
