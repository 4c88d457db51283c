#!/usr/bin/env python3
"""Hold a placed or routed DEF of arauca_gv and the flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

from write_chains import InputError, check_count, declared_count, numbered_lines

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
UPRIGHT = {"R0", "R180", "MY", "MX"}
PINS_EAST = {"MY", "R180"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
NON_SCAN = re.compile(r"^(u_tap|u_core_rst|u_fab_rst_core|u_core_rst_fab)[./]")
SOUTH = re.compile(r"^(match_|result_|core_clk$|core_rst_n$)")
LANE = re.compile(r"(?:u_lane_|lane\\?\[)(\d+)")
BANK = re.compile(r"u_bank_(\d+)[./]u_ram$")
SCAN_ENABLE_TREE = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")

UTILIZATION = 54.0
ASPECT = 1.4
MARGIN_UM = 2.16
HALO_UM = 1.08
MAX_LAYER = "M7"
SLVT_SHARE = 25.0
STRIP_UM = 16.2
TRACKER_CHANNEL_UM = 17.28
# the macro placement steps up to this many rows to put a macro's pins on M4 tracks
ROW_SEARCH = 16


def read_settings(path):
    settings = {}
    for _, line in numbered_lines(path, "flow settings"):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(platform):
    masters = {}
    paths = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not paths:
        raise InputError(f"no LEF under {os.path.join(platform, 'lef')}")
    for path in paths:
        name = None
        for number, line in numbered_lines(path, "LEF"):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
            except (ValueError, IndexError):
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()[:80]}'") from None
    return masters


def statements(lines):
    """Each statement with its first line and that line's number."""
    text = []
    for number, line in lines:
        if not text:
            first = (number, line.strip())
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield first, " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "units": 1000, "rows": []}
    declared = {}
    section = None
    body = []
    ended = False
    for number, line in numbered_lines(path, "DEF"):
        words = line.split()
        if not words:
            continue
        try:
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    declared[section] = declared_count(path, number, words)
                    body = []
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
            elif words[0] == "END" and words[1:2] == [section]:
                parse_section(path, design, section, body)
                check_count(path, section, declared[section], len(design[section.lower()]))
                section = None
            else:
                body.append((number, line))
        except (ValueError, IndexError, KeyError):
            raise InputError(f"{path}:{number}: cannot parse '{line.strip()[:80]}'") from None
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in declared:
            raise InputError(f"{path} has no {name} section")
    if section is not None or not ended:
        raise InputError(f"{path} ends before END DESIGN")
    if "die" not in design or len(design["die"]) < 4 or not design["rows"]:
        raise InputError(f"{path} has no DIEAREA or no ROW")
    return design


def parse_section(path, design, section, body):
    for (number, line), statement in statements(body):
        words = statement.split()
        if words[0] != "-" or len(words) < 2 or section == "COMPONENTS" and len(words) < 3:
            raise InputError(f"{path}:{number}: cannot parse '{line[:80]}' in {section}")
        name = words[1]
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if not match and "+ UNPLACED" not in statement and "+" in words:
                raise InputError(f"{path}:{number}: cannot parse the place of component {name}")
            design["components"][name] = {
                "master": words[2],
                "status": match.group(1) if match else "UNPLACED",
                "x": int(match.group(2)) if match else 0,
                "y": int(match.group(3)) if match else 0,
                "orient": ORIENTATIONS[match.group(4)] if match else "R0",
            }
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            special = "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "shape": tuple(int(n) for n in layer.groups()[1:]) if layer else None,
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
                "supply": special,
            }
        else:
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    if body and not body[-1][1].rstrip().endswith(";"):
        raise InputError(f"{path}:{body[-1][0]}: {section} ends inside a statement")


def resolve(path, config):
    """A path from the flow settings, where $(FLOW_DIR) is the settings' folder."""
    if not path:
        raise InputError("the flow settings name no OUTLINE_PINS")
    return path.replace("$(FLOW_DIR)", os.path.dirname(os.path.abspath(config)) + os.sep)


def read_outline(path):
    outline = {"die": None, "pins": {}}
    for number, line in numbered_lines(path, "outline"):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "die" and len(words) == 3:
                outline["die"] = [float(words[1]), float(words[2])]
            elif words[0] == "pin" and len(words) == 7:
                outline["pins"][words[1]] = (words[2], tuple(float(n) for n in words[3:7]))
            else:
                raise ValueError
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse '{line.strip()[:80]}'") from None
    if outline["die"] is None or not outline["pins"]:
        raise InputError(f"{path} gives no die or no pin")
    return outline


def outline_pin_faults(design, outline, units):
    """Every signal pin on the layer and at the box that the outline gives it, within 1 nm."""
    faults = []
    seen = set()
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        seen.add(name)
        if name not in outline["pins"]:
            faults.append(f"pin {name} is not in the outline")
            continue
        if pin["x"] is None or pin["shape"] is None:
            continue
        layer, wanted = outline["pins"][name]
        if pin["orient"] != "N":
            faults.append(f"pin {name} stands {pin['orient']}, not N")
            continue
        found = tuple((pin[axis] + offset) / units
                      for axis, offset in zip(("x", "y", "x", "y"), pin["shape"]))
        if pin["layer"] != layer or any(abs(a - b) > 1e-3 + 1e-9 for a, b in zip(found, wanted)):
            faults.append(f"pin {name} is on {pin['layer']} at ({found[0]:.3f}, {found[1]:.3f}), "
                          f"not on {layer} at ({wanted[0]:.3f}, {wanted[1]:.3f}) as in the outline")
    for name in sorted(set(outline["pins"]) - seen):
        faults.append(f"outline pin {name} is not in the layout")
    return faults


def box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x0 = component["x"] / units
    y0 = component["y"] / units
    return (x0, y0, x0 + width, y0 + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.mk"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()
    try:
        return check(args)
    except InputError as error:
        print(f"FAIL {error}")
        return 2


def check(args):
    faults = []
    settings = read_settings(args.config)
    masters = read_lefs(args.platform)
    design = read_def(args.def_file)
    units = design["units"]
    components = design["components"]

    # flow settings: the outline of release 1.1, die, core and pins
    outline = read_outline(resolve(settings.get("OUTLINE_PINS", ""), args.config))
    die_setting = [float(n) for n in settings.get("DIE_AREA", "").split()]
    core_setting = [float(n) for n in settings.get("CORE_AREA", "").split()]
    if die_setting != [0.0, 0.0, *outline["die"]]:
        faults.append(f"setting DIE_AREA is {settings.get('DIE_AREA')}, not the outline's 0 0 "
                      f"{outline['die'][0]} {outline['die'][1]}")
    wanted_core = [MARGIN_UM, MARGIN_UM, outline["die"][0] - MARGIN_UM, outline["die"][1] - MARGIN_UM]
    if len(core_setting) != 4 or any(abs(a - b) > 1e-6 for a, b in zip(core_setting, wanted_core)):
        faults.append(f"setting CORE_AREA is {settings.get('CORE_AREA')}, not the die less {MARGIN_UM} um")
    elif abs((core_setting[2] - core_setting[0]) / (core_setting[3] - core_setting[1]) - ASPECT) > 1e-3:
        faults.append(f"setting CORE_AREA is not {ASPECT}:1 with the long side east-west")
    if settings.get("MAX_ROUTING_LAYER") != MAX_LAYER:
        faults.append(f"setting MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {MAX_LAYER}")

    # core from the rows
    rows = design["rows"]
    row_x0 = min(x for x, y, count, step in rows) / units
    row_y0 = min(y for x, y, count, step in rows) / units
    row_x1 = max(x + count * step for x, y, count, step in rows) / units
    row_y1 = max(y for x, y, count, step in rows) / units + masters_row_height(masters)
    site = rows[0][3] / units
    core = (row_x0, row_y0, row_x1, row_y1)
    core_w = row_x1 - row_x0
    core_h = row_y1 - row_y0
    if abs(core_w / core_h - ASPECT) > 0.03:
        faults.append(f"core {core_w:.1f} x {core_h:.1f} um is not {ASPECT}:1 with the long side east-west")

    # utilization, filler and decap left out
    used = 0.0
    macros = {}
    cells = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None:
            faults.append(f"{name} has an unknown master {component['master']}")
            continue
        width, height = master["size"]
        if master["class"] != "CORE SPACER":
            used += width * height
        if component["status"] == "UNPLACED":
            faults.append(f"{name} is not placed")
        if master["class"].startswith("BLOCK"):
            macros[name] = component
        else:
            cells.append((name, component))
    utilization = 100 * used / (core_w * core_h)
    if not UTILIZATION <= utilization <= 72:
        faults.append(f"utilization {utilization:.1f}% lies outside {UTILIZATION}% to 72%")

    # threshold mix, taps, filler and decap left out
    logic = [c["master"] for n, c in cells if masters[c["master"]]["class"] not in ("CORE WELLTAP", "CORE SPACER")]
    slvt = 100 * sum(1 for master in logic if master.endswith("_SL")) / max(len(logic), 1)
    if slvt > SLVT_SHARE:
        faults.append(f"SLVT cells are {slvt:.1f}% of the cells, over {SLVT_SHARE}%")

    # macros
    if len(macros) != 11:
        faults.append(f"{len(macros)} macros, not 11")
    boxes = {name: box(component, masters, units) for name, component in macros.items()}
    for name, component in macros.items():
        if component["orient"] not in UPRIGHT:
            faults.append(f"macro {name} is turned ({component['orient']})")
        if component["status"] not in ("FIXED", "COVER"):
            faults.append(f"macro {name} is not fixed")
        x0, y0, x1, y1 = boxes[name]
        if x0 < core[0] - 1e-6 or y0 < core[1] - 1e-6 or x1 > core[2] + 1e-6 or y1 > core[3] + 1e-6:
            faults.append(f"macro {name} lies outside the core")
    banks = sorted(((n, c) for n, c in macros.items() if c["master"] == "fakeram_256x64"),
                   key=lambda item: (item[1]["y"], item[1]["x"]))
    for row in (banks[:4], banks[4:]):
        for index, (name, component) in enumerate(row):
            faces_east = component["orient"] in PINS_EAST
            if faces_east != (index % 2 == 0):
                faults.append(f"bank {name} does not face its lane ({component['orient']})")
    faults += lane_slot_faults(components, macros, masters, core, site, units)
    for name, component in macros.items():
        if component["master"] == "fakeram7_256x32" and abs(boxes[name][1] - core[1]) > 1e-6:
            faults.append(f"tracker macro {name} is not flush with the south edge")
        # rows and M4 tracks meet only every 2.16 um, so a macro's top edge can't
        # always meet the core's
        if component["master"] == "fakeregfile_64x64" and core[3] - boxes[name][3] >= 2.16:
            faults.append(f"scratch macro {name} is not flush with the north edge")

    # keep-outs
    for name, component in cells:
        master = masters[component["master"]]
        if master["class"] == "CORE WELLTAP":
            continue
        cx0, cy0, cx1, cy1 = box(component, masters, units)
        for macro, (x0, y0, x1, y1) in boxes.items():
            if cx0 < x1 + HALO_UM - 1e-6 and x0 - HALO_UM + 1e-6 < cx1 \
                    and cy0 < y1 + HALO_UM - 1e-6 and y0 - HALO_UM + 1e-6 < cy1:
                faults.append(f"cell {name} lies within the halo of {macro}")

    # pins
    die = [n / units for n in design["die"]]
    if [round(n, 3) for n in die] != [0.0, 0.0, *outline["die"]]:
        faults.append(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um is not the outline's "
                      f"{outline['die'][0]:.3f} x {outline['die'][1]:.3f} um")
    faults += outline_pin_faults(design, outline, units)
    west = {}
    east = {}
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        if pin["x"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        x = pin["x"] / units
        y = pin["y"] / units
        side = min((abs(x - die[0]), "west"), (abs(x - die[2]), "east"),
                   (abs(y - die[1]), "south"), (abs(y - die[3]), "north"))[1]
        if name.startswith("fwb_in_"):
            wanted = "west"
            west[name[len("fwb_in_"):]] = (y, pin["layer"])
        elif name.startswith("fwb_out_"):
            wanted = "east"
            east[name[len("fwb_out_"):]] = (y, pin["layer"])
        elif SOUTH.match(name):
            wanted = "south"
        else:
            wanted = "north"
        if side != wanted:
            faults.append(f"pin {name} is on the {side} edge, not the {wanted}")
        if pin["layer"] not in LAYER_ORDER or LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(MAX_LAYER):
            faults.append(f"pin {name} is on {pin['layer']}, above {MAX_LAYER}")
    for bit, (y, layer) in west.items():
        if bit not in east or abs(east[bit][0] - y) > 0.1 or east[bit][1] != layer:
            faults.append(f"bus bit {bit} does not leave at the height and layer it enters")
    layers = [layer for y, layer in sorted(west.values())]
    if any(a == b for a, b in zip(layers, layers[1:])):
        faults.append("bus pins do not alternate between layers")

    # scan
    scan_loads = scan_enable_loads(design, components)
    for name, component in cells:
        master = component["master"]
        if master.startswith("DFF") and not NON_SCAN.match(name):
            faults.append(f"register {name} is not a scan flop ({master})")
        if master.startswith("SDF") and (name, "SE") not in scan_loads:
            faults.append(f"scan flop {name} has SE off scan_en")

    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if len(faults) > 50:
        print(f"FAIL and {len(faults) - 50} more")
    print(f"core {core_w:.1f} x {core_h:.1f} um, utilization {utilization:.1f}%, "
          f"{len(macros)} macros, {len(design['pins'])} pins, SLVT {slvt:.1f}%")
    print("floorplan check: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


def lane_slot_faults(components, macros, masters, core, site, units):
    """Each bank at its column and row beside its lane's slot, as the macro placement derives them."""
    lanes = {int(match.group(1)) for match in map(LANE.search, components) if match}
    if len(lanes) not in (2, 4, 8):
        return [f"found {len(lanes)} lanes, not 2, 4 or 8"]
    bank_w, bank_h = masters["fakeram_256x64"]["size"]
    tracker_w = masters["fakeram7_256x32"]["size"][0]
    scratch_h = masters["fakeregfile_64x64"]["size"][1]
    row_h = masters_row_height(masters)
    core_w = core[2] - core[0]
    core_h = core[3] - core[1]

    gap = 2 * tracker_w + 2 * TRACKER_CHANNEL_UM
    slot = (core_w - 2 * STRIP_UM - 4 * bank_w - gap) / 2
    columns = [STRIP_UM, STRIP_UM + bank_w + slot, core_w - STRIP_UM - 2 * bank_w - slot, core_w - STRIP_UM - bank_w]
    north_band = scratch_h + 2 * HALO_UM
    south_band = 0.6 * (core_h - 2 * bank_h - north_band)
    rows = [south_band, core_h - north_band - bank_h]

    faults = []
    count = len(lanes)
    for name, component in macros.items():
        match = BANK.search(name)
        if component["master"] != "fakeram_256x64":
            continue
        if not match:
            faults.append(f"bank macro {name} is not named u_bank_N.u_ram")
            continue
        index = int(match.group(1))
        lane = index % count
        row = lane // (count // 2)
        column = (lane % (count // 2)) * (8 // count) + index // count
        x = component["x"] / units - core[0]
        y = component["y"] / units - core[1]
        wanted = (columns[column], rows[row])
        if not (wanted[0] - site - 1e-6 < x <= wanted[0] + 1e-6 and wanted[1] - row_h - 1e-6 < y <= wanted[1] + ROW_SEARCH * row_h):
            faults.append(f"bank {name} at ({x:.2f}, {y:.2f}) um is off its lane slot, "
                          f"its place for lane {lane} is ({wanted[0]:.2f}, {wanted[1]:.2f}) um")
    return faults


def masters_row_height(masters):
    return masters.get("TAPCELL_ASAP7_75t_R", {"size": (0, 0.27)})["size"][1]


def scan_enable_loads(design, components):
    """Pins that scan_en reaches through its buffer tree, in true polarity."""
    output_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin == "Y":
                output_net[inst] = net
    loads = set()
    pending = [("scan_en", False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for inst, pin in design["nets"].get(net, []):
            if not inverted:
                loads.add((inst, pin))
            master = components.get(inst, {}).get("master", "")
            if pin == "A" and inst in output_net and SCAN_ENABLE_TREE.match(master):
                pending.append((output_net[inst], inverted != master.startswith(("INV", "CKINV"))))
    return loads


if __name__ == "__main__":
    sys.exit(main())
