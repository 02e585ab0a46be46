#!/usr/bin/env python3
import re
import sys


def shorten(text, pin, picoseconds):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"shorten_hold: no pin {pin}")
    end = text.find('pin("', start + 5)
    group = text[start:end]
    checks = list(re.finditer(r'related_pin : "xclk";\s*timing_type : hold_rising;.*?\n      \}', group, re.S))
    if not checks:
        sys.exit(f"shorten_hold: {pin} has no xclk hold check")

    def lower(match):
        return re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) - picoseconds:.2f}", match.group(0))

    for check in reversed(checks):
        changed = re.sub(r'values\(([^)]*)\)', lower, check.group(0))
        group = group[:check.start()] + changed + group[check.end():]
    return text[:start] + group + text[end:]


def main():
    source, target, pin, picoseconds = sys.argv[1:5]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(shorten(text, pin, float(picoseconds)))


if __name__ == "__main__":
    main()
