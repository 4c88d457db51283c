#!/usr/bin/env python3
# deliberate test bug: the abstract loses the pin of result_valid
import re

path = "build/handoff/views/arauca_gv.lef"
text = open(path).read()
text, count = re.subn(r"  PIN result_valid\n.*?  END result_valid\n", "", text, flags=re.S)
assert count == 1
open(path, "w").write(text)
