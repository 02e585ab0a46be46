#!/usr/bin/env python3
import os
import subprocess
import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: run_cases.py CHECK CASES_DIR")
    check, cases = sys.argv[1], sys.argv[2]
    with open(os.path.join(cases, "cases.tsv")) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows:
        raise SystemExit(f"no cases in {cases}")

    wrong = 0
    for name, item in rows:
        folder = os.path.join(cases, name)
        command = [sys.executable, check, "--slice", os.path.join(folder, "slice.def"),
                   "--top", os.path.join(folder, "top.def")]
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        lines = result.stdout.splitlines()
        failed = [line for line in lines if line.startswith("FAIL ")]

        # a good case passes every item; a bad one fails, and fails on its own item
        if item == "-":
            ok = result.returncode == 0 and not failed and any(line.startswith("PASS ") for line in lines)
            shown = f"{sum(line.startswith('PASS ') for line in lines)} items pass"
        else:
            wanted = [line for line in failed if line.startswith(f"FAIL {item}:")]
            ok = result.returncode != 0 and bool(wanted)
            shown = wanted[0] if wanted else f"exit {result.returncode}, no FAIL on {item}"
        if result.stderr.strip() or result.returncode not in (0, 1, 2):
            ok = False
            shown += "; the check crashed"
        print(f"{'PASS' if ok else 'FAIL'} case {name}: {shown}")
        if not ok:
            wrong += 1
            for line in lines + result.stderr.splitlines():
                print(f"    {line}")

    # pending rows: a listed failure stays open, a listed pass fails
    total = len(rows)
    for name, folder, key, wanted_exit, wanted_line in (
            ("listed failure", "too_many", "check_targets.all.placed_cells", 0, "OPEN all placed cells"),
            ("listed pass", "good", "check_targets.all.SLVT", 1, "FAIL all pending: ")):
        pending = os.path.join(cases, f"pending_{name.replace(' ', '_')}.txt")
        with open(pending, "w") as handle:
            handle.write(f"{key}  case of the selftest\n")
        result = subprocess.run([sys.executable, check, "--slice", os.path.join(cases, folder, "slice.def"),
                                 "--top", os.path.join(cases, folder, "top.def"), "--pending", pending],
                                capture_output=True, text=True, timeout=300)
        lines = result.stdout.splitlines()
        ok = result.returncode == wanted_exit and any(line.startswith(wanted_line) for line in lines)
        print(f"{'PASS' if ok else 'FAIL'} case pending/{name}: exit {result.returncode}")
        total += 1
        if not ok:
            wrong += 1
            for line in lines + result.stderr.splitlines():
                print(f"    {line}")

    print(f"selftest: {total - wrong} of {total} cases behaved as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
