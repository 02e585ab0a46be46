#!/usr/bin/env python3
import re
import sys

# Writes a copy of a stitched netlist in which the second flip-flops of two chains on
# different phases have their scan inputs swapped, so each chain continues into the
# other's tail. The shift simulation must fail on it.
INSTANCE = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def chains(path):
    with open(path) as handle:
        header = handle.readline().split()
        return [dict(zip(header, line.split())) for line in handle if line.strip()]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: swap_links.py NETLIST CHAINS OUT")
    text = open(sys.argv[1]).read()
    flops = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        flops[name] = (match, dict(PIN.findall(match.group(3))))
    by_si = {pins.get("SI", "").strip(): name for name, (_, pins) in flops.items()}

    table = chains(sys.argv[2])
    first = table[0]
    second = next((row for row in table if row["phase"] != first["phase"]), None)
    if second is None:
        sys.exit("swap_links.py: every chain is on one phase")
    picked = []
    for row in (first, second):
        head = row["first"].replace("\\", "")
        if head not in flops:
            sys.exit(f"swap_links.py: {head} is not in the netlist")
        following = by_si.get(flops[head][1]["QN"].strip())
        if following is None:
            sys.exit(f"swap_links.py: nothing follows {head}")
        picked.append(following)

    nets = [flops[name][1]["SI"] for name in picked]
    edits = []
    for name, net in zip(picked, reversed(nets)):
        match = flops[name][0]
        body = re.sub(r"\.SI\([^()]*\)", f".SI({net})", match.group(0))
        edits.append((match.start(), match.end(), body))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    with open(sys.argv[3], "w") as handle:
        handle.write(text)
    print(f"swapped the scan inputs of {picked[0]} (chain {first['chain']}) and {picked[1]} (chain {second['chain']})")


if __name__ == "__main__":
    main()
