#!/usr/bin/env python3
"""Hold the scan chains of a placed or routed DEF of arauca_gv to the scan targets."""

import argparse
import sys

from write_chains import BUFFERS, INVERTERS, Design, InputError, add_arguments, lef_paths, trace_chains

CHAINS = 16
BALANCE = 0.02
MAX_HOP_UM = 30.0
LOCKUP_REACH_UM = 15.0
MAX_DOMAIN_CHANGES = 2
CLOCKS = {"core_clk", "fab_clk"}
# scan_out is timed against core_clk
END_DOMAIN = "core_clk"


def hop(a, b):
    return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])


def port_distance(point, element):
    return abs(point[0] - element["x"]) + abs(point[1] - element["y"])


def scan_enable_tree(design):
    """Buffers, depth and largest fan-out of the scan_en net and its buffers."""
    pending = [(design.net_of.get(("PIN", "scan_en")), 0)]
    buffers = 0
    depth = 0
    fanout = 0
    while pending:
        net, level = pending.pop()
        depth = max(depth, level)
        loads = [(inst, pin) for inst, pin in design.nets.get(net, []) if inst != "PIN"
                 and design.direction(inst, pin) != "OUTPUT"]
        fanout = max(fanout, len(loads))
        for inst, pin in loads:
            master = design.master(inst)
            if pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)):
                buffers += 1
                pending.append((design.net_of.get((inst, "Y")), level + 1))
    return buffers, depth, fanout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_arguments(parser)
    args = parser.parse_args()
    try:
        return check(args)
    except InputError as error:
        print(f"FAIL {error}")
        return 2


def check(args):
    design = Design(args.def_file, lef_paths(args.platform, args.lef))
    chains, faults = trace_chains(design)
    if not chains:
        print(f"FAIL no scan chain: {args.def_file} has no scan_in[0] port")
        return 1

    if len(chains) != CHAINS:
        faults.append(f"{len(chains)} chains, not {CHAINS}")

    # every scan flop on exactly one chain
    on_chains = [e["name"] for chain in chains for e in chain["elements"] if e["kind"] == "flop"]
    scan_flops = [inst for inst in design.components if design.is_scan_flop(inst)]
    if len(set(on_chains)) != len(on_chains):
        faults.append("a scan flop sits on more than one chain")
    missing = set(scan_flops) - set(on_chains)
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    # A rule that matches no flop would pass every chain end, so a netlist that
    # names its synchronizers differently fails here.
    first_stages = [inst for inst in scan_flops if design.first_stage(inst)]
    if not first_stages:
        faults.append("no scan flop is a synchronizer first stage by name")

    print(f"{'chain':>5} {'length':>7} {'lockups':>8} {'changes':>8} {'longest hop':>12} "
          f"{'port in':>8} {'port out':>9}  domains")
    lengths = []
    longest = (0.0, None, None)
    lockups = 0
    for chain in chains:
        index = chain["index"]
        elements = chain["elements"]
        if chain["scan_out"] != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {chain['scan_out']}")
        if not elements:
            continue
        lengths.append(chain["length"])
        lockups += chain["lockups"]

        # hops between scan elements, cell centre to cell centre
        chain_longest = 0.0
        for before, after in zip(elements, elements[1:]):
            distance = hop(before, after)
            chain_longest = max(chain_longest, distance)
            if distance > longest[0]:
                longest = (distance, index, after["name"])
            if distance > MAX_HOP_UM:
                faults.append(f"chain {index}: hop of {distance:.1f} um from {before['name']} "
                              f"({before['x']:.1f}, {before['y']:.1f}) to {after['name']} ({after['x']:.1f}, {after['y']:.1f})")

        # domains and lockup latches
        for element in elements:
            if element["domain"] not in CLOCKS:
                faults.append(f"chain {index}: {element['name']} is clocked from {element['domain']}")
        flops = [i for i, e in enumerate(elements) if e["kind"] == "flop"]
        changes = 0
        for before, after in zip(flops, flops[1:]):
            between = elements[before + 1:after]
            launch = elements[before]
            crossing = launch["domain"] != elements[after]["domain"]
            changes += crossing
            if crossing and len(between) != 1:
                faults.append(f"chain {index}: {len(between)} lockup latches between {launch['name']} "
                              f"({launch['domain']}) and {elements[after]['name']} ({elements[after]['domain']})")
            if not crossing and between:
                faults.append(f"chain {index}: lockup latch {between[0]['name']} inside one domain")
            for latch in between:
                if latch["domain"] != launch["domain"]:
                    faults.append(f"chain {index}: lockup {latch['name']} is clocked by {latch['domain']}, "
                                  f"not by its launching flop's {launch['domain']}")
                if hop(launch, latch) > LOCKUP_REACH_UM:
                    faults.append(f"chain {index}: lockup {latch['name']} lies {hop(launch, latch):.1f} um "
                                  f"from its launching flop")
        # a synchronizer's first stage may feed its second stage only
        for position, element in enumerate(elements):
            follower = elements[position + 1]["kind"] if position + 1 < len(elements) else "port"
            if element["kind"] == "flop" and follower != "flop" and design.first_stage(element["name"]):
                faults.append(f"chain {index}: synchronizer stage {element['name']} drives a {follower}")
        if elements[0]["kind"] != "flop" or elements[-1]["kind"] != "flop":
            faults.append(f"chain {index} begins or ends with a lockup latch")
        if elements[-1]["domain"] != END_DOMAIN:
            faults.append(f"chain {index} ends on {elements[-1]['name']}, clocked by {elements[-1]['domain']}, "
                          f"not {END_DOMAIN}")
        if changes > MAX_DOMAIN_CHANGES:
            faults.append(f"chain {index} changes domain {changes} times")

        # port connections, reported apart from the hops
        port_in = port_distance(design.port_point(chain["scan_in"]), elements[0])
        port_out = port_distance(design.port_point(chain["scan_out"]), elements[-1]) \
            if chain["scan_out"] else 0.0
        domains = [elements[0]["domain"]]
        for element in elements[1:]:
            if element["domain"] != domains[-1]:
                domains.append(element["domain"])
        print(f"{index:>5} {chain['length']:>7} {chain['lockups']:>8} {changes:>8} {chain_longest:>9.1f} um "
              f"{port_in:>5.0f} um {port_out:>6.0f} um  {' > '.join(str(d) for d in domains)}")

    # balance
    if lengths:
        shortest = min(lengths)
        if max(lengths) - shortest > BALANCE * shortest:
            faults.append(f"lengths {shortest} to {max(lengths)} differ by more than {BALANCE:.0%}")
        print(f"lengths {shortest} to {max(lengths)} scan flops, {len(on_chains)} in all, "
              f"{lockups} lockup latches, longest hop {longest[0]:.1f} um (chain {longest[1]}, to {longest[2]})")

    print(f"synchronizer first stages by name: {len(first_stages)}")
    buffers, depth, fanout = scan_enable_tree(design)
    print(f"scan_en: {buffers} buffers, {depth} levels, largest fan-out {fanout}")

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    print("chain check: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
