#!/usr/bin/env python3
# deliberate test bug: two neighbouring scan flops of chain 3 change places in the chain view
path = "build/handoff/views/arauca_gv_chains.txt"
lines = open(path).readlines()
start = lines.index(next(line for line in lines if line.startswith("chain 3 ")))
first = start + 2 + 100
lines[first], lines[first + 1] = lines[first + 1], lines[first]
open(path, "w").writelines(lines)
