#!/usr/bin/env python3
"""Print the stopping-rule table as reStructuredText, or with --sv as case items."""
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


def verilog():
    for i in range(64):
        print(f"      6'd{i}: begin f_hyp = 16'd{hypotheses(i, 8)}; h_hyp = 16'd{hypotheses(i, 4)}; end")


if __name__ == "__main__":
    if sys.argv[1:] == ["--sv"]:
        verilog()
    else:
        rst()
