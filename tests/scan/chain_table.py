#!/usr/bin/env python3
import sys

# the stitching record, reduced to what the bench reads: chain, phase, length, inverted


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: chain_table.py CHAINS OUT")
    rows = []
    with open(sys.argv[1]) as handle:
        header = handle.readline().split()
        for line in handle:
            fields = dict(zip(header, line.split()))
            rows.append(f"{fields['chain']} {fields['phase']} {fields['length']} {fields['inverted']}")
    if not rows:
        sys.exit(f"chain_table.py: {sys.argv[1]} lists no chain")
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
