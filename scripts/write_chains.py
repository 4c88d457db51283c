#!/usr/bin/env python3
"""Write the scan chain description of arauca_gv from a placed or routed DEF."""

import argparse
import glob
import json
import os
import re
import sys

ROTATED = {"W", "E", "FW", "FE"}
BUFFERS = re.compile(r"^(BUF|HB|CKBUF)")
INVERTERS = re.compile(r"^(INV|CKINV)")
CLOCK_GATES = re.compile(r"^ICG")
LOCKUPS = re.compile(r"^DLL")
# Every synchronizer sits behind a wrapper whose first stage is the register
# meta. The stitch keeps such a flop off lockup inputs and chain ends by the
# same name rule.
FIRST_STAGE = re.compile(r"\.meta(\\?\[\d+\\?\])?(\$|$)")
PLUS = re.compile(r"(^|\s)\+(\s|$)")
SECTIONS = ("COMPONENTS", "PINS", "NETS")


class InputError(Exception):
    """A file that is missing, unreadable or not understood."""


def numbered_lines(path, kind):
    try:
        with open(path) as file:
            yield from enumerate(file, 1)
    except FileNotFoundError:
        raise InputError(f"{kind} {path} does not exist") from None
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{kind} {path} cannot be read: {getattr(error, 'strerror', None) or error}") from None


def declared_count(path, number, words):
    if len(words) < 2 or not words[1].isdigit():
        raise InputError(f"{path}:{number}: {words[0]} gives no count")
    return int(words[1])


def check_count(path, section, declared, read):
    if read != declared:
        raise InputError(f"{path}: {section} declares {declared} entries, {read} were read")


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for number, line in numbered_lines(path, "LEF"):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
            except (ValueError, IndexError):
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()[:80]}'") from None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "units": 1000}
    declared = {}
    section = None
    statement = []
    inside = False
    connections_done = False
    ended = False
    for number, line in numbered_lines(path, "DEF"):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS" and len(words) > 3 and words[3].isdigit():
                design["units"] = int(words[3])
            elif words[0] == "UNITS":
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()[:80]}'")
            elif words[0] in SECTIONS:
                section = words[0]
                declared[section] = declared_count(path, number, words)
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
            continue
        if words[0] == "END" and words[1:2] == [section] and not inside:
            check_count(path, section, declared[section], len(design[section.lower()]))
            section = None
            continue
        if not inside:
            if words[0] != "-" or len(words) < 2:
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()[:80]}' in {section}")
            statement = []
            connections_done = False
            inside = True
        # a routed net's wiring follows its first '+', so it is skipped
        if section == "NETS" and not connections_done:
            plus = PLUS.search(line)
            statement.append(line[:plus.start()] if plus else line)
            connections_done = plus is not None
        elif section != "NETS":
            statement.append(line)
        if line.rstrip().endswith(";"):
            if not store(design, section, " ".join(statement)):
                raise InputError(f"{path}:{number}: cannot parse '{' '.join(statement).split()[1]}' in {section}")
            statement = []
            inside = False
    missing = [name for name in SECTIONS if name not in declared]
    if missing:
        raise InputError(f"{path} has no {missing[0]} section")
    if section is not None or not ended:
        raise InputError(f"{path} ends before END DESIGN")
    return design


def store(design, section, text):
    words = text.split()
    name = words[1]
    if section == "COMPONENTS" and len(words) < 3:
        return False
    if section == "COMPONENTS":
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if place:
            design["components"][name] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
        elif "+ UNPLACED" in text or not PLUS.search(text):
            design["components"][name] = (words[2], None, None, "N")
        else:
            return False
    elif section == "PINS":
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        design["pins"][name] = {
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "direction": direction.group(1) if direction else "INPUT",
        }
    else:
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)
    return True


class Design:
    def __init__(self, def_path, lef_paths):
        self.masters = read_lefs(lef_paths)
        raw = read_def(def_path)
        unknown = sorted({master for master, *_ in raw["components"].values() if master not in self.masters})
        if unknown:
            raise InputError(f"no LEF defines {unknown[0]}" + (f" and {len(unknown) - 1} more masters" if len(unknown) > 1 else ""))
        self.units = raw["units"]
        self.components = raw["components"]
        self.pins = raw["pins"]
        self.nets = raw["nets"]
        self.net_of = {}
        self.driver = {}
        for net, terms in self.nets.items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if self.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                elif self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.components[inst][0]

    def direction(self, inst, pin):
        return self.masters.get(self.master(inst), {"pins": {}})["pins"].get(pin, "INPUT")

    def is_scan_flop(self, inst):
        pins = self.masters.get(self.master(inst), {"pins": {}})["pins"]
        return "SI" in pins and "QN" in pins

    def centre(self, inst):
        master, x, y, orient = self.components[inst]
        if x is None:
            raise InputError(f"{inst} is not placed")
        width, height = self.masters[master]["size"]
        if orient in ROTATED:
            width, height = height, width
        return (x / self.units + width / 2, y / self.units + height / 2)

    def port_point(self, name):
        pin = self.pins[name]
        if pin["x"] is None:
            raise InputError(f"port {name} is not placed")
        return (pin["x"] / self.units, pin["y"] / self.units)

    def clock_root(self, inst):
        """Clock port behind a CLK pin, through buffers and clock gates."""
        net = self.net_of.get((inst, "CLK"))
        inverted = False
        for _ in range(100):
            if net is None or net not in self.driver:
                return None, inverted
            source, pin = self.driver[net]
            if source == "PIN":
                return pin, inverted
            master = self.master(source)
            if CLOCK_GATES.match(master):
                net = self.net_of.get((source, "CLK"))
            elif BUFFERS.match(master):
                net = self.net_of.get((source, "A"))
            elif INVERTERS.match(master):
                net = self.net_of.get((source, "A"))
                inverted = not inverted
            else:
                return None, inverted
        return None, inverted

    def first_stage(self, inst):
        return bool(FIRST_STAGE.search(inst))


def next_elements(design, net):
    """Scan inputs, lockup inputs and ports that a net reaches through buffers."""
    found = []
    buffers = 0
    inversions = 0
    pending = [(net, 0, 0)]
    while pending:
        net, depth, inverted = pending.pop()
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin, depth, inverted))
                continue
            if design.direction(inst, pin) == "OUTPUT":
                continue
            master = design.master(inst)
            if pin == "SI" and design.is_scan_flop(inst):
                found.append(("flop", inst, depth, inverted))
            elif pin == "D" and LOCKUPS.match(master):
                found.append(("lockup", inst, depth, inverted))
            elif pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)):
                output = design.net_of.get((inst, "Y"))
                if output and depth < 50:
                    pending.append((output, depth + 1, inverted ^ bool(INVERTERS.match(master))))
    return found


def trace_chains(design):
    """Follow each scan_in port to its scan_out port."""
    chains = []
    faults = []
    index = 0
    while f"scan_in[{index}]" in design.pins:
        port_in = f"scan_in[{index}]"
        chain = {"index": index, "scan_in": port_in, "scan_out": None, "elements": [],
                 "port_buffers": [0, 0], "inversions": 0}
        net = design.net_of.get(("PIN", port_in))
        seen = set()
        while net is not None:
            found = next_elements(design, net)
            if len(found) != 1:
                names = ", ".join(name for _, name, _, _ in found) or "nothing"
                faults.append(f"chain {index} forks or stops after {len(chain['elements'])} elements: {names}")
                break
            kind, name, buffers, inverted = found[0]
            chain["inversions"] += inverted
            if kind == "port":
                chain["scan_out"] = name
                chain["port_buffers"][1] = buffers
                break
            if name in seen:
                faults.append(f"chain {index} loops at {name}")
                break
            seen.add(name)
            if not chain["elements"]:
                chain["port_buffers"][0] = buffers
            domain, clock_inverted = design.clock_root(name)
            # the lockup scheme assumes rising-edge flops
            if kind == "flop" and not design.master(name).startswith("SDFH"):
                clock_inverted = not clock_inverted
            x, y = design.centre(name)
            chain["elements"].append({
                "name": name,
                "cell": design.master(name),
                "kind": kind,
                "domain": domain if not clock_inverted else f"~{domain}",
                "x": round(x, 3),
                "y": round(y, 3),
                "buffers_before": buffers,
            })
            if kind == "flop":
                chain["inversions"] += 1
                net = design.net_of.get((name, "QN"))
            else:
                net = design.net_of.get((name, "Q"))
        flops = [e for e in chain["elements"] if e["kind"] == "flop"]
        chain["length"] = len(flops)
        chain["lockups"] = len(chain["elements"]) - len(flops)
        chains.append(chain)
        index += 1
    return chains, faults


def lef_paths(platform, extra):
    paths = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not paths:
        raise InputError(f"no LEF under {os.path.join(platform, 'lef')}")
    return paths + list(extra)


def add_arguments(parser):
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_arguments(parser)
    parser.add_argument("-o", "--output", required=True, help="chain description (JSON)")
    args = parser.parse_args()

    try:
        design = Design(args.def_file, lef_paths(args.platform, args.lef))
        chains, faults = trace_chains(design)
    except InputError as error:
        print(f"FAIL {error}")
        return 2
    if not chains:
        print(f"FAIL no scan chain: {args.def_file} has no scan_in[0] port")
        return 1
    description = {
        "design": "arauca_gv",
        "source": os.path.basename(args.def_file),
        "length_counts": "scan flops; lockup latches add no shift cycle and are not counted",
        "chains": chains,
    }
    with open(args.output, "w") as out:
        json.dump(description, out, indent=1)

    print(f"{'chain':>5} {'scan_in':>12} {'scan_out':>13} {'length':>7} {'lockups':>8} {'inversions':>11}  domains")
    for chain in chains:
        domains = []
        for element in chain["elements"]:
            if not domains or domains[-1] != element["domain"]:
                domains.append(element["domain"])
        print(f"{chain['index']:>5} {chain['scan_in']:>12} {str(chain['scan_out']):>13} {chain['length']:>7} "
              f"{chain['lockups']:>8} {chain['inversions']:>11}  {' > '.join(str(d) for d in domains)}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"wrote {args.output}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
