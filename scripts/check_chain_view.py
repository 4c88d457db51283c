#!/usr/bin/env python3
"""Check the scan chain view of arauca_gv against the routed DEF, element by element."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from write_chains import Design, lef_paths  # noqa: E402

PASSING = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^DLL")


def read_view(path):
    chains = []
    chain = None
    domain = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            if len(words) != 10 or words[4:10:2] != ["length", "lockups", "inversions"]:
                raise ValueError(f"line {number} unread: {line.strip()}")
            chain = {"index": int(words[1]), "scan_in": words[2], "scan_out": words[3], "length": int(words[5]),
                     "lockups": int(words[7]), "inversions": int(words[9]), "elements": []}
            domain = None
        elif chain is None:
            raise ValueError(f"line {number} stands outside a chain: {line.strip()}")
        elif words[0] == "domain" and len(words) == 2:
            domain = words[1]
        elif words[0] == "end":
            chains.append(chain)
            chain = None
        elif words[0] == "lockup" and len(words) == 2:
            chain["elements"].append(("lockup", words[1], domain))
        elif len(words) == 1:
            chain["elements"].append(("flop", words[0], domain))
        else:
            raise ValueError(f"line {number} unread: {line.strip()}")
    if chain is not None:
        raise ValueError(f"chain {chain['index']} has no end line")
    return chains


def successor(design, net):
    """Chain elements and scan_out ports that a net reaches through buffers and inverters, with inversions."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin, inverted))
                continue
            master = design.master(inst)
            if design.direction(inst, pin) == "OUTPUT":
                continue
            if pin == "SI" and design.is_scan_flop(inst):
                found.append(("flop", inst, inverted))
            elif pin == "D" and LATCH.match(master):
                found.append(("lockup", inst, inverted))
            elif pin == "A" and PASSING.match(master):
                output = design.net_of.get((inst, "Y"))
                if output:
                    pending.append((output, inverted ^ bool(INVERTING.match(master))))
    return found


def check_chain(design, chain):
    misses = []
    label = f"chain {chain['index']}"
    if chain["scan_in"] != f"scan_in[{chain['index']}]" or chain["scan_out"] != f"scan_out[{chain['index']}]":
        misses.append(f"{label}: ports {chain['scan_in']} and {chain['scan_out']} do not match its index")
    net = design.net_of.get(("PIN", chain["scan_in"]))
    if net is None:
        return misses + [f"{label}: {chain['scan_in']} is not a port of the DEF"]
    inversions = 0
    for position, (kind, name, domain) in enumerate(chain["elements"]):
        reached = successor(design, net)
        if len(reached) != 1 or reached[0][:2] != (kind, name):
            found = ", ".join(f"{what} {who}" for what, who, _ in reached) or "nothing"
            return misses + [f"{label}: element {position} is {kind} {name} in the view, the DEF reaches {found}"]
        inversions += reached[0][2]
        root, clock_inverted = design.clock_root(name)
        # every element of the chains is active on the rising edge of its clock
        if kind == "flop" and not design.master(name).startswith("SDFH"):
            clock_inverted = not clock_inverted
        actual = f"~{root}" if clock_inverted else str(root)
        if actual != domain:
            misses.append(f"{label}: element {position} ({name}) is clocked by {actual}, not {domain}")
        if kind == "flop":
            inversions += 1
            net = design.net_of.get((name, "QN"))
        else:
            net = design.net_of.get((name, "Q"))
        if net is None:
            return misses + [f"{label}: element {position} ({name}) drives no net"]
    reached = successor(design, net)
    if len(reached) != 1 or reached[0][:2] != ("port", chain["scan_out"]):
        found = ", ".join(f"{what} {who}" for what, who, _ in reached) or "nothing"
        return misses + [f"{label}: the last element reaches {found}, not {chain['scan_out']}"]
    inversions += reached[0][2]

    flops = sum(1 for kind, _, _ in chain["elements"] if kind == "flop")
    lockups = len(chain["elements"]) - flops
    if flops != chain["length"]:
        misses.append(f"{label}: length {chain['length']} in the view, {flops} scan flops in the DEF")
    if lockups != chain["lockups"]:
        misses.append(f"{label}: {chain['lockups']} lockup latches in the view, {lockups} in the DEF")
    if inversions != chain["inversions"]:
        misses.append(f"{label}: {chain['inversions']} inversions in the view, {inversions} in the DEF")
    # a lockup latch is clocked like the flop before it and stands where the clock domain changes
    for before, after in zip(chain["elements"], chain["elements"][1:]):
        if after[0] == "lockup" and before[2] != after[2]:
            misses.append(f"{label}: lockup {after[1]} ({after[2]}) follows a {before[2]} element")
        if before[0] == "lockup" and before[2] == after[2]:
            misses.append(f"{label}: lockup {before[1]} stands inside domain {after[2]}")
        if after[0] == "flop" and before[0] == "flop" and before[2] != after[2]:
            misses.append(f"{label}: {before[1]} ({before[2]}) feeds {after[1]} ({after[2]}) without a lockup latch")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="chain description (text)")
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    args = parser.parse_args()

    try:
        chains = read_view(args.view)
        design = Design(args.def_file, lef_paths(args.platform, args.lef))
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"{args.view} or {args.def_file} can't be read: {error}")
        return 1

    misses = []
    ports = sorted(name for name in design.pins if name.startswith("scan_in["))
    if len(chains) != len(ports):
        misses.append(f"{len(chains)} chains in the view, {len(ports)} scan_in ports in the DEF")
    seen = set()
    for chain in chains:
        misses += check_chain(design, chain)
        seen.update(name for _, name, _ in chain["elements"])
        domains = []
        for _, _, domain in chain["elements"]:
            if not domains or domains[-1] != domain:
                domains.append(domain)
        print(f"chain {chain['index']:>2}: {chain['scan_in']} to {chain['scan_out']}, {chain['length']} scan flops, "
              f"{chain['lockups']} lockup latches, {' > '.join(str(domain) for domain in domains)}")
    flops = {name for name in design.components if design.is_scan_flop(name)}
    for name in sorted(flops - seen):
        misses.append(f"{name}: a scan flop of the DEF in no chain of the view")
    print(f"{len(seen)} elements in {len(chains)} chains, {len(flops)} scan flops in the DEF")
    for miss in misses:
        print(miss)
    print(f"{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
