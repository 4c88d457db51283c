#!/usr/bin/env python3
"""Prepare the scan shift simulation of a netlist: cell models, chain package and file list."""

import argparse
import glob
import json
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL)")
MACROS = ("fakeram_256x64.v", "fakeram7_256x32.v")
PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))


def split_units(text):
    """Primitives and modules of a model file, each with its name."""
    units = []
    for match in re.finditer(r"^\s*(primitive|module)\s+(\w+).*?^\s*end\1\b", text, re.S | re.M):
        units.append((match.group(1), match.group(2), match.group(0)))
    return units


def cell_library(platform):
    """One file with every cell in each threshold flavour.

    The kit models the regular flavour only, and its files repeat the same
    primitives. The flops and latches get 50 ps from clock to output, because
    with zero delay a flop behind a clock gate or a clock buffer samples its
    neighbour's new value.
    """
    primitives = {}
    modules = []
    for path in sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "*.v"))):
        if os.path.basename(path) == "dff.v":
            continue
        for kind, name, body in split_units(open(path).read()):
            if kind == "primitive":
                primitives.setdefault(name, body)
            else:
                modules.append((name, body))
    lines = ["`timescale 1ns / 10ps"]
    lines.extend(primitives.values())
    for name, body in modules:
        if SEQUENTIAL.match(name):
            body = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", r"buf #(0.05) (\1,", body)
        for flavour in FLAVOURS:
            lines.append(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    return "\n".join(lines) + "\n"


def chain_package(chains):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    return (
        "package scan_chains_pkg;\n"
        f"  localparam int CHAINS = {len(chains)};\n"
        f"  localparam int MAX_LENGTH = {max(chain['length'] for chain in chains)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n"
        "endpackage\n"
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain description written by write_chains.py")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    chains = json.load(open(args.chains))["chains"]
    if not chains or any(chain["scan_out"] is None for chain in chains):
        print("FAIL the chain description has a chain without scan_out")
        return 1
    os.makedirs(args.out, exist_ok=True)
    cells = os.path.join(args.out, "cells.v")
    package = os.path.join(args.out, "scan_chains_pkg.sv")
    with open(cells, "w") as out:
        out.write(cell_library(args.platform))
    with open(package, "w") as out:
        out.write(chain_package(chains))

    files = [cells]
    files += [os.path.join(args.platform, "verilog", name) for name in MACROS]
    files.append(os.path.join(PROJECT, "tb", "models", "fakeregfile_64x64.sv"))
    files += [os.path.abspath(args.netlist), package, os.path.join(PROJECT, "tests", "scan_shift_tb.sv")]
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    print(f"{len(chains)} chains of {min(c['length'] for c in chains)} to {max(c['length'] for c in chains)} "
          f"flops, file list in {os.path.join(args.out, 'files.f')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
