#!/usr/bin/env python3
"""Deliberate test bug: plant one layout fault in a copy of an arauca_gv DEF.

Sign-off's [[fault]] entries run this in a throw-away copy of the project,
where input and output are the same file. By hand, give an output of its own.
"""

import argparse
import bisect
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from write_chains import BUFFERS, INVERTERS, Design, lef_paths, next_elements, read_lefs, trace_chains  # noqa: E402

SEQUENTIAL = ("SDF", "DFF", "DLL", "DHL", "ICG")
NOT_CELLS = ("TAPCELL", "FILLER", "DECAP", "fake")
TERM = re.compile(r"\( \S+ \S+ \)")


def hop(a, b):
    return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])


class Def:
    def __init__(self, path):
        with open(path) as file:
            self.lines = file.readlines()
        self.ranges = {}
        for index, line in enumerate(self.lines):
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                start = index
            elif words[:1] == ["END"] and words[1:2] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                self.ranges[words[1]] = (start + 1, index)
        self.starts = None

    def statement_starts(self):
        if self.starts is None:
            start, end = self.ranges["NETS"]
            self.starts = [i for i in range(start, end) if self.lines[i].lstrip().startswith("- ")]
            self.net_line = {self.lines[i].split()[1]: i for i in self.starts}
        return self.starts

    def owner(self, inst, pin):
        """Net that holds the pin."""
        token = f"( {inst} {pin} )"
        start, end = self.ranges["NETS"]
        for index in range(start, end):
            if token in self.lines[index]:
                starts = self.statement_starts()
                return self.lines[starts[bisect.bisect_right(starts, index) - 1]].split()[1]
        sys.exit(f"no net holds {token}")

    def move_pin(self, inst, pin, net):
        """Take the pin off its net and put it on net, or on none."""
        token = f"( {inst} {pin} )"
        start, end = self.ranges["NETS"]
        for index in range(start, end):
            line = self.lines[index]
            if token in line:
                self.lines[index] = line.replace(f" {token}", "", 1) if f" {token}" in line else line.replace(token, "", 1)
                break
        else:
            sys.exit(f"no net holds {token}")
        if net is None:
            return
        self.statement_starts()
        index = self.net_line[net]
        words = self.lines[index].split()
        if len(words) == 2:
            self.lines[index] = self.lines[index].rstrip("\n") + f" {token}\n"
        else:
            self.lines[index] = self.lines[index].replace(f"- {net} ", f"- {net} {token} ", 1)

    def reconnect(self, moves):
        """Move each (inst, pin) of moves onto its net, in one pass over the nets."""
        tokens = {f"( {inst} {pin} )": net for (inst, pin), net in moves.items()}
        start, end = self.ranges["NETS"]
        found = set()
        for index in range(start, end):
            line = self.lines[index]
            for token in TERM.findall(line):
                if token in tokens and token not in found:
                    line = line.replace(f" {token}", "", 1) if f" {token}" in line else line.replace(token, "", 1)
                    found.add(token)
            self.lines[index] = line
        if len(found) != len(tokens):
            sys.exit(f"no net holds {sorted(set(tokens) - found)[0]}")
        self.statement_starts()
        for token, net in tokens.items():
            index = self.net_line[net]
            words = self.lines[index].split()
            if len(words) == 2:
                self.lines[index] = self.lines[index].rstrip("\n") + f" {token}\n"
            else:
                self.lines[index] = self.lines[index].replace(f"- {net} ", f"- {net} {token} ", 1)

    def component_line(self, name):
        start, end = self.ranges["COMPONENTS"]
        for index in range(start, end):
            words = self.lines[index].split()
            if words[:2] == ["-", name]:
                return index
        sys.exit(f"no component {name}")

    def pin_place_line(self, name):
        start, end = self.ranges["PINS"]
        for index in range(start, end):
            if self.lines[index].split()[:2] == ["-", name]:
                while "PLACED" not in self.lines[index] and "FIXED" not in self.lines[index]:
                    index += 1
                return index
        sys.exit(f"no pin {name}")

    def write(self, path):
        temporary = f"{path}.partial"
        with open(temporary, "w") as file:
            file.writelines(self.lines)
        os.replace(temporary, path)


def rotate_scan_inputs(layout, flops):
    """Give each flop's SI the net that fed the SI of the flop before it in the list."""
    nets = [layout.owner(flop["name"], "SI") for flop in flops]
    for flop, net in zip(flops, nets[-1:] + nets[:-1]):
        layout.move_pin(flop["name"], "SI", net)


def chains_of(arguments):
    design = Design(arguments.input, lef_paths(arguments.platform, []))
    chains, faults = trace_chains(design)
    if faults:
        sys.exit(f"the clean layout has chain faults: {faults[0]}")
    return design, chains


def single_domain(chains):
    return [chain for chain in chains if chain["lockups"] == 0 and chain["length"] > 100]


def drop_lockup(layout, arguments):
    _, chains = chains_of(arguments)
    chain = next(chain for chain in chains if chain["lockups"])
    elements = chain["elements"]
    position = next(i for i, element in enumerate(elements) if element["kind"] == "lockup")
    latch = elements[position]
    follower = elements[position + 1]
    layout.move_pin(follower["name"], "SI", layout.owner(latch["name"], "D"))
    layout.move_pin(latch["name"], "D", None)
    return f"chain {chain['index']}: {follower['name']} now follows {elements[position - 1]['name']} without {latch['name']}"


def long_hop(layout, arguments):
    _, chains = chains_of(arguments)
    elements = single_domain(chains)[0]["elements"]
    moved = elements[100]
    # put the flop between two neighbours far from it, in the same chain
    for k in range(len(elements) - 1):
        if abs(k - 100) > 2 and min(hop(elements[k], moved), hop(moved, elements[k + 1])) > 40:
            break
    rotate_scan_inputs(layout, [moved, elements[101], elements[k + 1]])
    return f"{moved['name']} moved between {elements[k]['name']} and {elements[k + 1]['name']}, {hop(elements[k], moved):.1f} um away"


def unbalanced_chains(layout, arguments):
    _, chains = chains_of(arguments)
    source, target = single_domain(chains)[:2]
    count = -(-3 * source["length"] // 100)
    a = source["elements"]
    b = target["elements"]
    # the stretch and the place in the other chain that keep the hops shortest
    best = None
    for i in range(1, len(a) - count - 1):
        closing = hop(a[i - 1], a[i + count])
        if best and closing >= best[0]:
            continue
        for k in range(len(b) - 1):
            worst = max(closing, hop(b[k], a[i]), hop(a[i + count - 1], b[k + 1]))
            if best is None or worst < best[0]:
                best = (worst, i, k)
    worst, i, k = best
    rotate_scan_inputs(layout, [a[i], a[i + count], b[k + 1]])
    return (f"{count} flops moved from chain {source['index']} to chain {target['index']}, "
            f"lengths {source['length'] - count} and {target['length'] + count}, longest new hop {worst:.1f} um")


def scan_input(element):
    return (element["name"], "SI" if element["kind"] == "flop" else "D")


def port_load(design, chain):
    """Pin on the last element's output net that leads to scan_out, directly
    or through buffers and inverters."""
    last = chain["elements"][-1]
    net = design.net_of[(last["name"], "QN" if last["kind"] == "flop" else "Q")]
    for inst, pin in design.nets[net]:
        if inst == "PIN" and pin == chain["scan_out"]:
            return inst, pin
        if inst != "PIN" and pin == "A" and (BUFFERS.match(design.master(inst))
                                             or INVERTERS.match(design.master(inst))):
            reached = next_elements(design, design.net_of.get((inst, "Y")))
            if any(kind == "port" for kind, *_ in reached):
                return inst, pin
    sys.exit(f"chain {chain['index']}: no path from {last['name']} to {chain['scan_out']}")


def fab_chain_end(layout, arguments):
    design, chains = chains_of(arguments)
    # A chain that starts in fab_clk and crosses once is shifted the other
    # way, so that only its end breaks a rule. Its latch is clocked from the
    # new launching flop and moved onto it.
    for chain in chains:
        elements = chain["elements"]
        lockups = [i for i, element in enumerate(elements) if element["kind"] == "lockup"]
        if elements[0]["domain"] != "fab_clk" or len(lockups) != 1:
            continue
        if any(design.first_stage(element["name"]) and (i == 0 or elements[i - 1]["kind"] != "flop")
               for i, element in enumerate(elements)):
            continue
        break
    else:
        sys.exit("no chain starts on a fab_clk flop and crosses once")

    feeds = [design.net_of[scan_input(element)] for element in elements]
    tail = port_load(design, chain)
    moves = {scan_input(elements[-1]): feeds[0], scan_input(elements[-2]): design.net_of[tail], tail: feeds[1]}
    for position in range(len(elements) - 2):
        moves[scan_input(elements[position])] = feeds[position + 2]

    latch = elements[lockups[0]]
    launch = elements[lockups[0] + 1]
    moves[(latch["name"], "CLK")] = design.net_of[(launch["name"], "CLK")]
    layout.reconnect(moves)
    latch_line = layout.component_line(latch["name"])
    launch_words = layout.lines[layout.component_line(launch["name"])].split()
    words = layout.lines[latch_line].split()
    at = words.index("(")
    words[at + 1:at + 3] = launch_words[launch_words.index("(") + 1:launch_words.index("(") + 3]
    layout.lines[latch_line] = "    " + " ".join(words) + "\n"
    return (f"chain {chain['index']} shifts the other way and ends on {elements[0]['name']} (fab_clk); "
            f"{latch['name']} is clocked and placed with {launch['name']}")


def set_orientation(layout, name, orientation):
    index = layout.component_line(name)
    words = layout.lines[index].split()
    words[words.index(")") + 1] = orientation
    layout.lines[index] = "    " + " ".join(words) + "\n"


def turned_macro(layout, arguments):
    set_orientation(layout, "u_bank_5.u_ram", "W")
    return "u_bank_5.u_ram turned to W (R90)"


def bank_off_slot(layout, arguments):
    index = layout.component_line("u_bank_2.u_ram")
    words = layout.lines[index].split()
    x = words.index("(") + 1
    words[x] = str(int(words[x]) + 5000)
    layout.lines[index] = "    " + " ".join(words) + "\n"
    return "u_bank_2.u_ram moved 5 um east, into the middle gap"


def bus_pin_edge(layout, arguments):
    die = next(line for line in layout.lines if line.startswith("DIEAREA")).split()
    east = int(die[6])
    index = layout.pin_place_line("fwb_in_data[100]")
    words = layout.lines[index].split()
    x = words.index("(") + 1
    words[x] = str(east - int(words[x]))
    layout.lines[index] = "        " + " ".join(words) + "\n"
    return f"fwb_in_data[100] moved to x = {words[x]} on the east edge"


def pin_off_outline(layout, arguments):
    """Move one north pin by two M5 tracks along its edge, off the outline of release 1.1."""
    index = layout.pin_place_line("ahb_haddr[0]")
    words = layout.lines[index].split()
    x = words.index("(") + 1
    words[x] = str(int(words[x]) - 192)
    layout.lines[index] = "        " + " ".join(words) + "\n"
    return f"ahb_haddr[0] moved to x = {words[x]}"


def slvt_share(layout, arguments):
    known = set(read_lefs(lef_paths(arguments.platform, [])))
    start, end = layout.ranges["COMPONENTS"]
    cells = [(i, layout.lines[i].split()) for i in range(start, end)]
    cells = [(i, words) for i, words in cells if len(words) > 2 and not words[2].startswith(NOT_CELLS)]
    wanted = int(0.30 * len(cells)) - sum(1 for _, words in cells if words[2].endswith("_SL"))
    swapped = 0
    for index, words in cells:
        if swapped >= wanted:
            break
        master = words[2]
        flavour = master[:master.rfind("_")] + "_SL"
        if not master.startswith(SEQUENTIAL) and not master.endswith("_SL") and flavour in known:
            layout.lines[index] = layout.lines[index].replace(f" {master} ", f" {flavour} ", 1)
            swapped += 1
    return f"{swapped} of {len(cells)} cells swapped to SLVT masters"


FAULTS = {function.__name__: function for function in
          (drop_lockup, long_hop, unbalanced_chains, fab_chain_end, turned_macro, bank_off_slot, bus_pin_edge,
           pin_off_outline, slvt_share)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    arguments = parser.parse_args()
    layout = Def(arguments.input)
    print(FAULTS[arguments.fault](layout, arguments))
    layout.write(arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
