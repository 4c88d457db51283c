#!/usr/bin/env python3
# deliberate test bug: the late clock-to-output arc of result_valid grows by 10% in the slow func model
import re

path = "build/handoff/views/arauca_gv_func_slow.lib"
text = open(path).read()
start = text.index('pin("result_valid")')
arc = text.index("timing()", start)
while "sdf_cond" in text[arc:text.index("cell_rise", arc)]:
    arc = text.index("timing()", arc + 1)
end = text.index("timing()", arc + 1)


def scale(match):
    values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) * 1.1:.2f}", match.group(1))
    return f"values({values});"


group = re.sub(r"values\((.*?)\);", scale, text[arc:end], flags=re.S)
open(path, "w").write(text[:arc] + group + text[end:])
