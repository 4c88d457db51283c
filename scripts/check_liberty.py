#!/usr/bin/env python3
"""Compare each timing model of arauca_gv with the block's own port timing in its mode and corner."""

import argparse
import os
import re
import sys

MODES = ["func", "shift", "capture", "bist", "jtag"]
CORNERS = ["slow", "fast"]

# a model arc may differ from the block's own timing by the larger of these
BOUND_PS = 5.0
BOUND_SHARE = 0.02

INTERFACES = [
    ("match and result", r"^(match_|result_)"),
    ("frame-write bus", r"^fwb_"),
    ("AHB-Lite", r"^(ahb_|irq$)"),
    ("JTAG", r"^(tms|tdi|tdo|tdo_en|trst_n)$"),
    ("scan", r"^scan_"),
    ("resets", r"^(core_rst_n|fab_rst_n)$"),
]


def interface(port):
    for name, pattern in INTERFACES:
        if re.search(pattern, port):
            return name
    return "other"


def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, argument, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*);'
                         r'|(\w+)\s*\(((?:"[^"]*"|[^)])*)\)\s*;', text)
    root = ("file", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            if len(stack) == 1:
                raise ValueError("unbalanced braces")
            stack.pop()
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        else:
            stack[-1][2][token.group(5)] = token.group(6)
    if len(stack) != 1 or not root[3]:
        raise ValueError("unbalanced braces or no library group")
    return root[3][0]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = max(0, min(len(axis) - 2, sum(1 for value in axis if value <= point) - 1))
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


class Model:
    def __init__(self, path):
        self.path = path
        self.library = liberty_groups(open(path).read())
        self.templates = {group[1]: group for group in self.library[3] if group[0] == "lu_table_template"}
        cells = [group for group in self.library[3] if group[0] == "cell"]
        if len(cells) != 1:
            raise ValueError(f"{len(cells)} cells")
        self.pins = {}
        self.collect(cells[0])

    def collect(self, group):
        for child in group[3]:
            if child[0] == "pin":
                self.pins[child[1]] = child
            elif child[0] in ("bus", "bundle"):
                self.collect(child)

    def table(self, table, point):
        """Value of a table at {variable: value}."""
        if table[1] == "scalar":
            return numbers(table[2]["values"])[0]
        template = self.templates[table[1]]
        variables = [template[2][key] for key in ("variable_1", "variable_2") if key in template[2]]
        axes = [numbers(table[2].get(f"index_{axis + 1}", template[2][f"index_{axis + 1}"]))
                for axis in range(len(variables))]
        values = numbers(table[2]["values"])
        if len(variables) == 1:
            return interpolate(axes[0], values, point[variables[0]])
        width = len(axes[1])
        rows = [values[row * width:(row + 1) * width] for row in range(len(axes[0]))]
        return interpolate(axes[0], [interpolate(axes[1], row, point[variables[1]]) for row in rows],
                           point[variables[0]])

    def arcs(self):
        """{(check, port, clock): ps} at zero transitions and no load outside the pin."""
        found = {}
        for name, pin in self.pins.items():
            load = float(pin[2].get("capacitance", "0"))
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                     "input_net_transition": 0.0, "total_output_net_capacitance": load}
            for arc in pin[3]:
                if arc[0] != "timing":
                    continue
                kind = arc[2].get("timing_type", "")
                clock = arc[2].get("related_pin", "")
                tables = {group[0]: self.table(group, point) for group in arc[3]}
                if kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling"):
                    value = max(tables[key] for key in ("rise_constraint", "fall_constraint") if key in tables)
                    found[(kind.split("_")[0], name, clock)] = value
                elif kind in ("rising_edge", "falling_edge"):
                    delays = [tables[key] for key in ("cell_rise", "cell_fall") if key in tables]
                    if "sdf_cond" in arc[2]:
                        found[("early", name, clock)] = min(delays)
                    else:
                        found[("late", name, clock)] = max(delays)
                elif kind == "minimum_period":
                    found[("period", name, name)] = max(tables.values())
        return found


def port_timing(path):
    """{(check, port, clock): ps} of the block's own paths, and the keys that an exception bounds."""
    found = {}
    excepted = set()
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "period" and len(words) == 3:
            found[("period", words[1], words[1])] = float(words[2])
            continue
        if len(words) != 5 or words[0] not in ("setup", "hold", "late", "early") \
                or words[4] not in ("path", "exception"):
            raise ValueError(f"line {number} unread: {line.strip()}")
        key = tuple(words[:3])
        if words[4] != "path":
            excepted.add(key)
            continue
        value = float(words[3])
        if words[0] == "early":
            found[key] = min(found.get(key, value), value)
        else:
            found[key] = max(found.get(key, value), value)
    return found, excepted


def compare(mode, corner, model, block, excepted):
    misses = []
    worst = {}
    compared = 0
    for key in sorted(set(model) | set(block)):
        check, port, clock = key
        if key in excepted:
            continue
        label = f"{mode} {corner}: {check} of {port} against {clock}"
        if key not in model:
            misses.append(f"{label}: {block[key]:.1f} ps in the block, no arc in the model")
            continue
        if key not in block:
            misses.append(f"{label}: {model[key]:.1f} ps in the model, no path in the block")
            continue
        compared += 1
        difference = model[key] - block[key]
        bound = max(BOUND_PS, BOUND_SHARE * abs(block[key]))
        group = "clock" if check == "period" else interface(port)
        if abs(difference) > abs(worst.get(group, (0.0, ""))[0]):
            worst[group] = (difference, f"{check} {port}")
        worst.setdefault(group, (0.0, f"{check} {port}"))
        if abs(difference) > bound:
            misses.append(f"{label}: {model[key]:.1f} ps in the model, {block[key]:.1f} ps in the block")
    print(f"{mode} {corner}: {compared} arcs compared, {len(excepted)} left out, bounded or removed by an exception")
    for group in sorted(worst):
        difference, where = worst[group]
        print(f"  {group}: largest difference {difference:+.2f} ps ({where})")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the models arauca_gv_MODE_CORNER.lib")
    parser.add_argument("--ports", required=True, help="folder of the port timing arauca_gv_MODE_CORNER.ports.txt")
    parser.add_argument("--modes", nargs="+", default=MODES)
    args = parser.parse_args()

    print(f"bound: {BOUND_PS:g} ps or {BOUND_SHARE:.0%} of the block's figure, whichever is larger; "
          "transitions 0 ps, no load outside the pins")
    misses = []
    periods = {}
    for mode in args.modes:
        for corner in CORNERS:
            lib = os.path.join(args.views, f"arauca_gv_{mode}_{corner}.lib")
            report = os.path.join(args.ports, f"arauca_gv_{mode}_{corner}.ports.txt")
            try:
                model = Model(lib).arcs()
            except (OSError, ValueError, KeyError, IndexError) as error:
                misses.append(f"{lib}: can't be read ({error})")
                continue
            try:
                block, excepted = port_timing(report)
            except (OSError, ValueError) as error:
                misses.append(f"{report}: can't be read ({error})")
                continue
            misses += compare(mode, corner, model, block, excepted)
            periods[(mode, corner)] = {key[1]: value for key, value in model.items() if key[0] == "period"}
        if (mode, "slow") in periods and (mode, "fast") in periods:
            for clock, slow in sorted(periods[(mode, "slow")].items()):
                fast = periods[(mode, "fast")].get(clock)
                if fast is None or fast >= slow:
                    misses.append(f"{mode}: minimum period of {clock} is {fast} ps fast, not below {slow:.1f} ps slow")

    for miss in misses:
        print(miss)
    print(f"{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
