#!/usr/bin/env python3
"""Compare the abstract (LEF) of arauca_gv with the routed DEF."""

import argparse
import re
import sys

# a pin shape closer to the die edge than this lies on that edge (um)
EDGE_REACH_UM = 0.5

OBSTRUCTED = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def layer_order(name):
    match = re.fullmatch(r"M(\d+)", name)
    return (0, int(match.group(1))) if match else (1, name)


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


def lef_pins(path, obstructions=None):
    pins = {}
    size = None
    name = None
    in_pin = False
    in_obstruction = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"use": "SIGNAL", "direction": "INOUT", "layers": set(), "rects": [], "shapes": []}
            in_pin = True
        elif words[0] == "OBS":
            in_pin = False
            in_obstruction = True
        elif in_obstruction:
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and obstructions is not None:
                obstructions.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "END":
                in_obstruction = False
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
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(word) for word in words[1:5])
            pins[name]["rects"].append(rect)
            pins[name]["shapes"].append((layer, rect))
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


def covered_area(rects, box):
    """Area of the union of rects inside box."""
    x1, y1, x2, y2 = box
    clipped = [(max(r[0], x1), max(r[1], y1), min(r[2], x2), min(r[3], y2)) for r in rects]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({x for r in clipped for x in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= left and r[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_lef(lef_path, def_path):
    die, design = def_pins(def_path)
    obstructions = {}
    size, abstract = lef_pins(lef_path, obstructions)
    if size is None:
        raise ValueError("no SIZE in the LEF")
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

    # obstructions over the whole outline on the routing layers
    outline = (0.0, 0.0, width, height)
    for layer in OBSTRUCTED:
        share = covered_area(obstructions.get(layer, []), outline) / (width * height)
        if share < 1.0 - 1e-9:
            faults.append(f"obstruction on {layer} covers {share:.1%} of the block")

    # supply pins on the top layer alone, clear of obstructions there
    for name, use in SUPPLIES.items():
        if name not in abstract:
            faults.append(f"{name}: no supply pin in the LEF")
            continue
        pin = abstract[name]
        if pin["use"] != use:
            faults.append(f"{name}: use {pin['use']}, not {use}")
        if pin["layers"] != {SUPPLY_LAYER}:
            faults.append(f"{name}: supply pin on {sorted(pin['layers'])}, not on {SUPPLY_LAYER} alone")
        blocked = sum(1 for layer, rect in pin["shapes"] for obstruction in obstructions.get(layer, [])
                      if overlaps(rect, obstruction))
        if blocked:
            faults.append(f"{name}: {blocked} supply shapes lie under an obstruction on {SUPPLY_LAYER}")
        print(f"{name}: {len(pin['rects'])} shapes on {', '.join(sorted(pin['layers']))}")
    print("obstructions: " + ", ".join(f"{layer} {covered_area(obstructions[layer], outline) / (width * height):.0%}"
                                       for layer in sorted(obstructions, key=layer_order)))

    print(f"size: {size[0]} x {size[1]} um, die {width:.3f} x {height:.3f} um")
    signals = sum(1 for pin in design.values() if pin["use"] == "SIGNAL")
    print(f"pins: {len(design)} in the DEF ({signals} signal), {len(abstract)} in the LEF")
    print("pins by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        faults = check_lef(args.lef, args.def_file)
    except (OSError, ValueError, IndexError, KeyError, TypeError, SystemExit) as error:
        print(f"{args.lef} or {args.def_file} can't be read: {error}")
        return 1
    for fault in faults:
        print(fault)
    print(f"{len(faults)} misses")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
