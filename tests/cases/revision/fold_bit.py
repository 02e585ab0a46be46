#!/usr/bin/env python3
import re
import sys

# Writes a copy of a netlist in which one revision bit has been folded: its tie pair
# is gone and its reader takes a constant, as synthesis would leave it.
source, bit, output = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
pattern = re.compile(r"^\s*TIE(?:HI|LO)x1_ASAP7_75t_\w+ \\(\S*u_revision\.g_bit\[" + bit + r"\]\.u_(?:high|low)) \s*\(\.([HL])\(([^)]*)\)\);\n", re.M)
found = pattern.findall(text)
if len(found) != 2:
    sys.exit(f"fold bit: {len(found)} tie cells of bit {bit}, expected 2")
text = pattern.sub("", text)
for _, _, net in found:
    text = re.sub(r"\(" + re.escape(net) + r"\)", "(1'b0)", text)
open(output, "w").write(text)
print(f"fold bit: bit {bit} without its tie pair, its reader tied to 0")
