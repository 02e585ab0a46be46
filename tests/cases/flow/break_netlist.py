#!/usr/bin/env python3
import re
import sys

# deliberate test bug: the first two-input AND of the netlist becomes an OR
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
changed, count = re.subn(r"\bAND2x2_ASAP7_75t_(R|L|SL)\b", r"OR2x2_ASAP7_75t_\1", text, count=1)
if count != 1:
    raise SystemExit(f"{source}: no AND2x2 cell to change")
open(target, "w").write(changed)
