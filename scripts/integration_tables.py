#!/usr/bin/env python3
"""Fill the generated tables of the integration chapter from the layout and the hand-off views.

A table stands between a comment line '.. generated: NAME' and '.. end generated'
in the chapter, and everything between the two is written anew.
"""

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_liberty import Model  # noqa: E402
from check_views import def_pins, edge, lef_pins, covered_area, layer_order  # noqa: E402

MODES = ["func", "shift", "capture", "bist", "jtag"]
CORNERS = ["slow", "fast"]
CLOCKS = ["core_clk", "fab_clk", "tck"]
BLOCK = re.compile(r"(^\.\. generated: (\w+)\n)(.*?)(^\.\. end generated\n)", re.S | re.M)


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines)


def number(value, digits=1):
    return f"{value:,.{digits}f}"


class Figures:
    def __init__(self, args):
        self.args = args
        self.views = args.views
        self.lef = os.path.join(args.views, "arauca_gv.lef")
        self.obstructions = {}
        self.size, self.pins = lef_pins(self.lef, self.obstructions)
        self.die, self.design = def_pins(args.def_file)
        self.models = {(mode, corner): Model(os.path.join(args.views, f"arauca_gv_{mode}_{corner}.lib"))
                       for mode in MODES for corner in CORNERS}

    def run(self):
        return (f"The figures in this chapter come from the routed layout of run {self.args.run} "
                f"(commit ``{self.args.commit}``) and from the views written from it.")

    def views_table(self):
        rows = []
        names = sorted(os.listdir(self.views))
        groups = [("``arauca_gv.lef``", ["arauca_gv.lef"]),
                  ("``arauca_gv_<mode>_<corner>.lib``", [n for n in names if n.endswith(".lib")]),
                  ("``arauca_gv_<mode>.sdc``", [n for n in names if n.endswith(".sdc")]),
                  ("``arauca_gv_chains.txt``", ["arauca_gv_chains.txt"]),
                  ("``arauca_gv_tap.txt``", ["arauca_gv_tap.txt"])]
        for label, files in groups:
            sizes = [os.path.getsize(os.path.join(self.views, name)) / 1000 for name in files]
            size = f"{number(min(sizes))} to {number(max(sizes))}" if len(sizes) > 1 else number(sizes[0])
            rows.append([label, str(len(files)), size])
        return list_table(["Committed view", "Files", "Size (kB)"], rows)

    def outline(self):
        width, height = self.size
        signals = sum(1 for pin in self.pins.values() if pin["use"] == "SIGNAL")
        rows = [["width by height", f"{width:.3f} um by {height:.3f} um"],
                ["area", f"{number(width * height, 0)} um2"],
                ["signal pins", str(signals)],
                ["supply pins", ", ".join(f"``{name}`` ({pin['use'].lower()})" for name, pin in sorted(self.pins.items())
                                          if pin["use"] != "SIGNAL")]]
        return list_table(["Quantity", "Value"], rows)

    def pins_table(self):
        width, height = self.size
        by_edge = {}
        for name, pin in self.pins.items():
            if pin["use"] != "SIGNAL":
                continue
            sides = {edge(rect, width, height) for rect in pin["rects"]}
            for side in sides:
                entry = by_edge.setdefault(side, {"count": 0, "layers": set(), "names": set()})
                entry["count"] += 1
                entry["layers"] |= pin["layers"]
                entry["names"].add(re.sub(r"\[\d+\]$", "", name))
        rows = []
        for side in ["west", "east", "north", "south", "inside"]:
            if side in by_edge:
                entry = by_edge[side]
                rows.append([side, str(entry["count"]), ", ".join(sorted(entry["layers"], key=layer_order)),
                             ", ".join(f"``{name}``" for name in sorted(entry["names"]))])
        return list_table(["Edge", "Pins", "Layers", "Ports"], rows, widths=[10, 8, 12, 70])

    def obstructions_table(self):
        width, height = self.size
        outline = (0.0, 0.0, width, height)
        shares = {}
        for layer in sorted(self.obstructions, key=layer_order):
            share = covered_area(self.obstructions[layer], outline) / (width * height)
            shares.setdefault(f"{share:.0%}", []).append(layer)
        rows = [[", ".join(layers), share] for share, layers in shares.items()]
        supply = sorted({layer for pin in self.pins.values() if pin["use"] != "SIGNAL" for layer in pin["layers"]}
                        - set(self.obstructions))
        if supply:
            rows.append([", ".join(supply), "none, the supply pins only"])
        return list_table(["Layers", "Outline covered"], rows)

    def supply(self):
        rows = []
        for name in ("VDD", "VSS"):
            pin = self.pins[name]
            rects = pin["rects"]
            widths = sorted({round(rect[2] - rect[0], 3) for rect in rects})
            xs = sorted(rect[0] for rect in rects)
            pitches = sorted({round(b - a, 3) for a, b in zip(xs, xs[1:])})
            low = min(rect[1] for rect in rects)
            high = max(rect[3] for rect in rects)
            rows.append([f"``{name}``", ", ".join(sorted(pin["layers"])), str(len(rects)),
                         ", ".join(f"{value:g}" for value in widths), ", ".join(f"{value:g}" for value in pitches),
                         f"{low:.3f} to {high:.3f}"])
        return list_table(["Pin", "Layer", "Straps", "Width (um)", "Pitch (um)", "y (um)"], rows)

    def bumps(self):
        power = tomllib.load(open(self.args.power, "rb"))["power"]
        rows = []
        for name in ("VDD", "VSS"):
            points = power["sources"][name]
            # the points of one pad lie on neighbouring straps, one strap pitch apart
            pads = []
            for _, x, y in points:
                joined = [pad for pad in pads if any(abs(x - px) <= 6.0 and abs(y - py) <= 5.0 for px, py in pad)]
                merged = [(x, y)] + [point for pad in joined for point in pad]
                pads = [pad for pad in pads if pad not in joined] + [merged]
            centres = sorted((sum(px for px, _ in pad) / len(pad), sum(py for _, py in pad) / len(pad)) for pad in pads)
            text = ", ".join(f"({x:.1f}, {y:.1f})" for x, y in sorted(centres, key=lambda point: (round(point[1], 1), round(point[0], 1))))
            rows.append([f"``{name}``", str(len(pads)), str(len(points)), text])
        return list_table(["Rail", "Bumps", "Feed points", "Centre of the feed points of each bump (um)"], rows,
                          widths=[10, 10, 12, 68])

    def clocks_table(self):
        width, height = self.size
        rows = []
        for clock in CLOCKS:
            sides = {edge(rect, width, height) for rect in self.pins[clock]["rects"]}
            cells = [f"``{clock}``", ", ".join(sorted(sides))]
            for corner in CORNERS:
                model = self.models[("func", corner)]
                pin = model.pins[clock]
                load = float(pin[2].get("capacitance", "0"))
                tree = {}
                for arc in pin[3]:
                    kind = arc[2].get("timing_type", "") if arc[0] == "timing" else ""
                    if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                        point = {"input_net_transition": 0.0, "related_pin_transition": 0.0}
                        values = [model.table(group, point) for group in arc[3] if group[0] == "cell_rise"]
                        if values:
                            key = kind.split("_")[0]
                            tree[key] = min(values + [tree.get(key, values[0])]) if key == "min" \
                                else max(values + [tree.get(key, values[0])])
                if corner == "slow":
                    cells.append(number(load, 2))
                cells.append(f"{number(tree.get('min', 0.0))} to {number(tree.get('max', 0.0))}")
            rows.append(cells)
        return list_table(["Pin", "Edge", "Load (fF)", "Tree, slow (ps)", "Tree, fast (ps)"], rows)

    def periods(self):
        rows = []
        for mode in MODES:
            cells = [f"``{mode}``"]
            for clock in CLOCKS:
                values = []
                for corner in CORNERS:
                    arcs = self.models[(mode, corner)].arcs()
                    values.append(number(arcs[("period", clock, clock)]))
                cells.append(" / ".join(values))
            rows.append(cells)
        return list_table(["Mode"] + [f"``{clock}``, slow / fast (ps)" for clock in CLOCKS], rows)

    def sdc_lines(self, mode):
        return open(os.path.join(self.views, f"arauca_gv_{mode}.sdc")).read().splitlines()

    def case_table(self):
        rows = []
        for mode in MODES:
            held = []
            for line in self.sdc_lines(mode):
                port = re.match(r"set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", line)
                inside = re.match(r"# held inside the block: (\S+) = (\S+)", line)
                if port:
                    held.append(f"``{port.group(2)}`` = {port.group(1)}")
                elif inside:
                    name = {"u_tap.u_test_mode_buf/Y": "test_mode",
                            "u_bist.u_bist_mode_buf/Y": "bist_mode"}.get(inside.group(1), inside.group(1))
                    held.append(f"``{name}`` = {inside.group(2)}")
            rows.append([f"``{mode}``", ", ".join(held) or "nothing"])
        return list_table(["Mode", "Held by case analysis"], rows)

    def exceptions_table(self):
        found = {}
        for mode in MODES:
            section = False
            for line in self.sdc_lines(mode):
                if line.startswith("# exceptions on port paths"):
                    section = True
                elif section and not line.strip():
                    section = False
                elif section:
                    found.setdefault(line, []).append(mode)
        rows = []
        for line, modes in found.items():
            # the timing model leaves out an exception that names a -to or a -through
            kept = "-to " not in line and "-through " not in line
            rows.append([f"``{line}``", ", ".join(f"``{mode}``" for mode in modes),
                         "no" if kept else "yes, the top restores it"])
        return list_table(["Exception on a port path", "Modes", "Left out of the models"], rows, widths=[60, 25, 15])

    def chains_table(self):
        rows = []
        for line in open(os.path.join(self.views, "arauca_gv_chains.txt")):
            words = line.split()
            if words[:1] == ["chain"]:
                rows.append([words[1], f"``{words[2]}``", f"``{words[3]}``", words[5], words[7], []])
            elif words[:1] == ["domain"] and (not rows[-1][5] or rows[-1][5][-1] != words[1]):
                rows[-1][5].append(words[1])
        for row in rows:
            row[5] = " then ".join(f"``{domain}``" for domain in row[5])
        return list_table(["Chain", "In", "Out", "Scan flops", "Lockup latches", "Domains from scan_in"], rows)

    def tap_table(self):
        rows = []
        header = {}
        for line in open(os.path.join(self.views, "arauca_gv_tap.txt")):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "code":
                continue
            if words[0] in ("instruction_register", "idcode"):
                header[words[0]] = words
                continue
            if words[1] == "BYPASS":
                continue
            selects = "" if words[4] == "-" else f", sets ``{words[4]}``"
            bits = "1 bit" if words[3] == "1" else f"{words[3]} bits"
            rows.append([words[1], words[0], f"{words[2]}, {bits}{selects}"])
        ir = header["instruction_register"]
        idcode = header["idcode"]
        rows.append(["BYPASS", f"{'1' * int(ir[1])} and every other code", "BYPASS, 1 bit"])
        table = list_table(["Instruction", "Code", "Data register"], rows)
        return (table + "\n\n" + f"The instruction register has {ir[1]} bits, captures {ir[4].rstrip(',')} and "
                f"holds {ir[6]} after a TAP reset. The IDCODE register captures {idcode[1]} (version "
                f"{idcode[3]}, part {idcode[5]}, manufacturer {idcode[7]}).")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("chapter")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--views", required=True, help="folder of the stamped text views")
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", default="signoff/arauca_gv.power.toml")
    args = parser.parse_args()

    figures = Figures(args)
    makers = {"run": figures.run, "views": figures.views_table, "outline": figures.outline,
              "pins": figures.pins_table, "obstructions": figures.obstructions_table, "supply": figures.supply,
              "bumps": figures.bumps, "clocks": figures.clocks_table, "periods": figures.periods,
              "case": figures.case_table, "exceptions": figures.exceptions_table, "chains": figures.chains_table,
              "tap": figures.tap_table}
    text = open(args.chapter).read()
    missing = []

    def fill(match):
        name = match.group(2)
        if name not in makers:
            missing.append(name)
            return match.group(0)
        return f"{match.group(1)}\n{makers[name]()}\n\n{match.group(4)}"

    text = BLOCK.sub(fill, text)
    if missing:
        raise SystemExit(f"{args.chapter}: no table named {', '.join(missing)}")
    with open(args.output, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
