#!/usr/bin/env python3
"""Compare the hand-off views of arauca_gv with the routed DEF and with each other."""

import argparse
import re
import sys

# a pin shape closer to the die edge than this lies on that edge (um)
EDGE_REACH_UM = 0.5


def def_pins(path):
    pins = {}
    die = None
    units = 1000.0
    name = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                die = tuple(numbers[:4])
            elif words[0] == "PINS":
                break
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and words[1] == "PINS":
                break
            if words[0] == "-":
                name = words[1]
                use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
                pins[name] = {"use": use, "direction": direction, "layers": set(), "rects": [], "offsets": []}
            elif words[:2] == ["+", "LAYER"]:
                pins[name]["layers"].add(words[2])
                pins[name]["offsets"].append([float(words[i]) / units for i in (4, 5, 8, 9)])
            elif words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                x = float(words[3]) / units
                y = float(words[4]) / units
                if words[6] not in ("N", ";"):
                    raise SystemExit(f"{name}: pin orientation {words[6]} is not handled")
                for offset in pins[name]["offsets"]:
                    pins[name]["rects"].append((x + offset[0], y + offset[1], x + offset[2], y + offset[3]))
                pins[name]["offsets"] = []
    for pin in pins.values():
        del pin["offsets"]
    return die, pins


def lef_pins(path):
    pins = {}
    size = None
    name = None
    in_pin = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"use": "SIGNAL", "direction": "INOUT", "layers": set(), "rects": []}
            in_pin = True
        elif words[0] == "OBS":
            in_pin = False
        elif not in_pin:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            in_pin = False
        elif words[0] == "USE":
            pins[name]["use"] = words[1]
        elif words[0] == "DIRECTION":
            pins[name]["direction"] = words[1]
        elif words[0] == "LAYER":
            pins[name]["layers"].add(words[1])
        elif words[0] == "RECT":
            pins[name]["rects"].append(tuple(float(word) for word in words[1:5]))
    return size, pins


def edge(rect, width, height):
    x1, y1, x2, y2 = rect
    gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= EDGE_REACH_UM else "inside"


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    return all(abs(a - b) <= 0.001 for one, other in zip(sorted(first), sorted(second)) for a, b in zip(one, other))


def check_pins(lef_path, def_path):
    die, design = def_pins(def_path)
    size, abstract = lef_pins(lef_path)
    width = die[2] - die[0]
    height = die[3] - die[1]
    faults = []
    if abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        faults.append(f"size {size[0]} x {size[1]} against the die's {width:.3f} x {height:.3f}")
    for name in sorted(set(design) - set(abstract)):
        faults.append(f"{name}: in the DEF, not in the LEF")
    for name in sorted(set(abstract) - set(design)):
        faults.append(f"{name}: in the LEF, not in the DEF")
    sides = {}
    for name in sorted(set(design) & set(abstract)):
        routed = design[name]
        view = abstract[name]
        for key in ("use", "direction"):
            if routed[key] != view[key]:
                faults.append(f"{name}: {key} {view[key]} in the LEF, {routed[key]} in the DEF")
        if routed["layers"] != view["layers"]:
            faults.append(f"{name}: layers {sorted(view['layers'])} in the LEF, {sorted(routed['layers'])} in the DEF")
        moved = [(rect[0] - die[0], rect[1] - die[1], rect[2] - die[0], rect[3] - die[1]) for rect in routed["rects"]]
        if not same_shapes(moved, view["rects"]):
            faults.append(f"{name}: {len(view['rects'])} shapes in the LEF differ from the {len(moved)} in the DEF")
        if routed["use"] != "SIGNAL":
            continue
        design_sides = {edge(rect, width, height) for rect in moved}
        abstract_sides = {edge(rect, width, height) for rect in view["rects"]}
        if design_sides != abstract_sides:
            faults.append(f"{name}: edge {sorted(abstract_sides)} in the LEF, {sorted(design_sides)} in the DEF")
        elif "inside" in design_sides:
            faults.append(f"{name}: not on an edge")
        for side in design_sides:
            sides[side] = sides.get(side, 0) + 1
    signals = sum(1 for pin in design.values() if pin["use"] == "SIGNAL")
    print(f"pins: {len(design)} in the DEF ({signals} signal), {len(abstract)} in the LEF")
    print("pins by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))
    return faults


def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, argument, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*);|(\w+)\s*\(((?:"[^"]*"|[^)])*)\)\s*;', text)
    root = ("file", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            stack.pop()
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        else:
            stack[-1][2][token.group(5)] = token.group(6)
    return root[3][0]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:e-?\d+)?", text)]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = max(0, min(len(axis) - 2, sum(1 for value in axis if value <= point) - 1))
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def table_value(library, table, slew, load):
    template = next(group for group in library[3] if group[0] == "lu_table_template" and group[1] == table[1])
    slews = numbers(table[2].get("index_1", template[2]["index_1"]))
    loads = numbers(table[2].get("index_2", template[2].get("index_2", "0")))
    values = numbers(table[2]["values"])
    rows = [values[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]
    return interpolate(slews, [interpolate(loads, row, load) for row in rows], slew)


def model_pin(library, path, pin):
    cell = next(group for group in library[3] if group[0] == "cell")
    found = [group for group in cell[3] if group[0] == "pin" and group[1] == pin]
    for bus in (group for group in cell[3] if group[0] == "bus"):
        found += [group for group in bus[3] if group[0] == "pin" and group[1] == pin]
    if not found:
        raise SystemExit(f"{path}: no pin {pin}")
    return found[0]


def clock_to_output(path, pin, clock, slew, load):
    """Early and late rise delay of the rising-edge arcs from clock to pin, and the clock's minimum period."""
    library = liberty_groups(open(path).read())
    # the model writes its early arc with an sdf_cond and its late arc without
    delays = {}
    for arc in model_pin(library, path, pin)[3]:
        attributes = arc[2]
        if arc[0] != "timing" or attributes.get("related_pin") != clock or attributes.get("timing_type") != "rising_edge":
            continue
        side = "early" if "sdf_cond" in attributes else "late"
        table = next(group for group in arc[3] if group[0] == "cell_rise")
        delays[side] = table_value(library, table, slew, load)
    if set(delays) != {"early", "late"}:
        raise SystemExit(f"{path}: no early and late rising-edge arcs from {clock} to {pin}")
    for arc in model_pin(library, path, clock)[3]:
        if arc[0] == "timing" and arc[2].get("timing_type") == "minimum_period":
            table = next(group for group in arc[3] if group[0] == "rise_constraint")
            delays["period"] = max(numbers(table[2]["values"]))
    if "period" not in delays:
        raise SystemExit(f"{path}: no minimum period of {clock}")
    return delays


def check_corners(slow_path, fast_path, pin, clock, slew, load):
    slow = clock_to_output(slow_path, pin, clock, slew, load)
    fast = clock_to_output(fast_path, pin, clock, slew, load)
    print(f"{clock} to {pin} at {slew:g} ps and {load:g} fF, early / late (ps): "
          f"slow {slow['early']:.1f} / {slow['late']:.1f}, fast {fast['early']:.1f} / {fast['late']:.1f}")
    print(f"{clock} minimum period (ps): slow {slow['period']:.1f}, fast {fast['period']:.1f}")
    names = {"early": f"{pin} early", "late": f"{pin} late", "period": f"{clock} period"}
    return [f"{names[side]}: the fast view is not below the slow view"
            for side in names if fast[side] >= slow[side]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="LEF pins against the DEF ports: names, use, direction, layers, shapes and edges")
    pins.add_argument("lef")
    pins.add_argument("def_file")
    corners = commands.add_parser("corners", help="clock-to-output of one arc and the minimum period in the slow and the fast view")
    corners.add_argument("slow")
    corners.add_argument("fast")
    corners.add_argument("--pin", default="result_valid")
    corners.add_argument("--clock", default="core_clk")
    corners.add_argument("--slew", type=float, default=20.0, help="clock slew (ps)")
    corners.add_argument("--load", type=float, default=5.0, help="output load (fF)")
    args = parser.parse_args()

    if args.command == "pins":
        faults = check_pins(args.lef, args.def_file)
    else:
        faults = check_corners(args.slow, args.fast, args.pin, args.clock, args.slew, args.load)
    for fault in faults:
        print("FAIL " + fault)
    print(f"{len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
