#!/usr/bin/env python3
import os
import subprocess
import sys

# name, top netlist, slice netlist, slice parasitics, wanted exit status, wanted line
CASES = (
    ("good", "top.v", "slice.v", "slice.spef", 0, "flat: PASS no failing path"),
    ("slow hop", "top_slow_hop.v", "slice.v", "slice.spef", 1, "flat: ring hops between stacked slices -"),
    ("wider port", "top.v", "slice_wide.v", "slice.spef", 1, "flat: FAIL the slice netlist does not fit"),
    ("missing parasitics", "top.v", "slice.v", "absent.spef", 2, "flat: FAIL FLAT_SLICE_SPEF: cannot read"),
)


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: run_flat_cases.py SCRIPT CASES_DIR (FLAT_LIBS in the environment)")
    script, folder = sys.argv[1], sys.argv[2]
    if not os.environ.get("FLAT_LIBS"):
        raise SystemExit("FLAT_LIBS is not set")

    wrong = 0
    for name, top, block, spef, status, line in CASES:
        out = os.path.join(folder, name.replace(" ", "_"))
        environment = dict(os.environ, FLAT_MODE="func", FLAT_CORNER="ss", FLAT_OUT=out,
                           FLAT_TOP_NETLIST=os.path.join(folder, top),
                           FLAT_SLICE_NETLIST=os.path.join(folder, block),
                           FLAT_SLICE_SPEF=os.path.join(folder, spef),
                           FLAT_SDC=os.path.join(folder, "case.sdc"),
                           FLAT_TOP_PARASITICS="none", FLAT_TOP_TREE="0", FLAT_TOP_RESULT="")
        result = subprocess.run(["sta", "-no_splash", "-exit", script], env=environment,
                                capture_output=True, text=True, timeout=600)
        lines = [text for text in result.stdout.splitlines() if text.startswith("flat: ")]
        # a row is matched with its blanks closed up, so that a failing slack reads "name -"
        found = [text for text in lines if " ".join(text.split()).startswith(line)]
        ok = result.returncode == status and bool(found)
        shown = found[0] if found else f"exit {result.returncode}, no line '{line}'"
        print(f"{'PASS' if ok else 'FAIL'} case {name}: {shown}")
        if not ok:
            wrong += 1
            for text in lines + result.stderr.splitlines()[-10:]:
                print(f"    {text}")

    print(f"selftest: {len(CASES) - wrong} of {len(CASES)} cases behaved as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
