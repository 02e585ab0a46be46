#!/usr/bin/env python3
import re
import sys

# Writes a copy of a DEF with one placed cell moved by one site, a change of the base
# layers that the metal-only comparison must refuse.
source, cell, output = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
pattern = re.compile(r"(- " + re.escape(cell) + r" \S+ \+ (?:PLACED|FIXED) \( )(\d+)( \d+ \))")
text, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + 54) + match.group(3), text, count=1)
if count != 1:
    sys.exit(f"move cell: no placed cell {cell}")
open(output, "w").write(text)
print(f"move cell: {cell} moved by one site")
