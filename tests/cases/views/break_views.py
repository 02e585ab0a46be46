#!/usr/bin/env python3
import os
import re
import shutil
import sys

LEVELS = ("exchange_slice", "exchange_spine")
VIEWS = ("{}.lef", "{}.v", "{}_ss.lib", "{}_tt.lib", "{}_ff.lib")

# one pin moved ten M3 tracks east, past its neighbours, one port renamed in the LEF
# and one in the netlist
MOVED_PIN = ("exchange_slice", "ring_in_data[5]", 0.36)
RENAMED_PORT = ("exchange_spine", "apb_psel", "apb_sel")
RENAMED_NETLIST_PORT = ("exchange_slice", "exchange_en", "exchange_enable")


def move_pin(text, pin, dx):
    start = text.find(f"  PIN {pin}\n")
    end = text.find(f"  END {pin}\n", start)
    if start < 0 or end < 0:
        sys.exit(f"break_views: no pin {pin}")

    def shifted(match):
        values = [float(value) for value in match.group(1).split()]
        values[0] += dx
        values[2] += dx
        return "RECT  " + " ".join(f"{value:.3f}" for value in values) + " ;"

    body, count = re.subn(r"RECT\s+([-\d.\s]+?)\s*;", shifted, text[start:end])
    if count != 1:
        sys.exit(f"break_views: pin {pin} has {count} shapes")
    return text[:start] + body + text[end:]


def rename(text, old, new):
    changed, count = re.subn(rf"(?<![\w\[]){re.escape(old)}(?![\w\[])", new, text)
    if not count:
        sys.exit(f"break_views: no {old}")
    return changed


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: break_views.py VIEWS CASE_FOLDER copy|moved_pin|renamed_port|renamed_netlist_port")
    source, folder, case = sys.argv[1:]
    edits = {
        "copy": None,
        "moved_pin": (MOVED_PIN[0], ".lef", lambda text: move_pin(text, *MOVED_PIN[1:])),
        "renamed_port": (RENAMED_PORT[0], ".lef", lambda text: rename(text, *RENAMED_PORT[1:])),
        "renamed_netlist_port": (RENAMED_NETLIST_PORT[0], ".v",
                                 lambda text: rename(text, *RENAMED_NETLIST_PORT[1:])),
    }
    if case not in edits:
        sys.exit(f"break_views: no case {case}")
    edit = edits[case]

    # unchanged views are linked, the edited one is a copy
    shutil.rmtree(folder, ignore_errors=True)
    for level in LEVELS:
        os.makedirs(os.path.join(folder, level))
        for pattern in VIEWS:
            name = pattern.format(level)
            path = os.path.join(source, level, name)
            if not os.path.isfile(path):
                sys.exit(f"break_views: no {path}")
            target = os.path.join(folder, level, name)
            if edit and edit[0] == level and name.endswith(edit[1]) and not name.endswith(".lib"):
                with open(path) as handle:
                    text = edit[2](handle.read())
                with open(target, "w") as handle:
                    handle.write(text)
            else:
                os.symlink(os.path.abspath(path), target)


if __name__ == "__main__":
    main()
