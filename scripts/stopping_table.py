#!/usr/bin/env python3
"""Print the stopping-rule table as reStructuredText, or with --sv as case items for F and H."""
import math
import sys

LIMIT = 65535


def hypotheses(i, s):
    if i == 0:
        return LIMIT
    ratio = (i / 64.0) ** s
    count = math.ceil(math.log(0.01) / math.log(1.0 - ratio))
    return min(count, LIMIT)


def rst():
    groups = 4
    rows = 64 // groups
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - " + "\n     - ".join(["i", "F", "H"] * groups))
    for row in range(rows):
        cells = []
        for group in range(groups):
            i = group * rows + row
            cells += [str(i), str(hypotheses(i, 8)), str(hypotheses(i, 4))]
        print("   * - " + "\n     - ".join(cells))


def verilog(name, s):
    for i in range(64):
        label = "default" if i == 63 else f"6'd{i}"
        print(f"      {label}: {name} = 16'd{hypotheses(i, s)};")


if __name__ == "__main__":
    if sys.argv[1:] == ["--sv"]:
        verilog("f_hyp", 8)
        verilog("h_hyp", 4)
    else:
        rst()
