#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Writes a copy of a final DEF in which one revision bit takes the other value by a metal change.")
    parser.add_argument("def_path")
    parser.add_argument("report", help="the final stage's revision report")
    parser.add_argument("bit", help="revision bit, as the report names it")
    parser.add_argument("output")
    args = parser.parse_args()

    rows = {}
    for line in open(args.report).read().splitlines()[1:]:
        match = re.match(r"(\S+)\s+([01])\s+\((\d+) (\d+)\)\s+\((\d+) (\d+)\)\s+(\S+) (\S+)", line)
        if match:
            rows[match.group(1)] = match.groups()[1:]
    if args.bit not in rows:
        sys.exit(f"revision change: no bit {args.bit} in {args.report}")
    value, via_x, via_y, other_x, other_y, used, spare = rows[args.bit]
    used_pin, spare_pin = ("H", "L") if value == "1" else ("L", "H")

    text = open(args.def_path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end].split("\n    - ")

    # the bit's net leaves the driving tie for the other, whose own open net is dropped
    changed = 0
    for index, entry in enumerate(nets):
        if f"( {used} {used_pin} )" in entry and f"NEW M1 ( {via_x} {via_y} ) VIA12" in entry:
            entry = entry.replace(f"( {used} {used_pin} )", f"( {spare} {spare_pin} )", 1)
            entry = entry.replace(f"NEW M1 ( {via_x} {via_y} ) VIA12", f"NEW M1 ( {other_x} {other_y} ) VIA12", 1)
            nets[index] = entry
            changed += 1
        elif re.match(rf"\S+ \( {re.escape(spare)} {spare_pin} \) \+ USE SIGNAL", entry.strip()):
            nets[index] = entry.replace(f"( {spare} {spare_pin} )", f"( {used} {used_pin} )", 1)
            changed += 1
    if changed != 2:
        sys.exit(f"revision change: {changed} nets of {args.bit} changed, expected 2")

    with open(args.output, "w") as handle:
        handle.write(text[:start] + "\n    - ".join(nets) + text[end:])
    print(f"revision change: {args.bit} from {value} to {1 - int(value)}, via from ({via_x} {via_y}) to ({other_x} {other_y})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
