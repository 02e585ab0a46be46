#!/usr/bin/env python3
import os
import sys

UNITS = 1000
ROW = 270
SLICE_DIE = (109440, 55350)
TOP_DIE = (237888, 351936)

# width in nm and the report's class of each master used
CELLS = {
    "NAND2x1_ASAP7_75t_R": (324, "Multi-Input combinational cell"),
    "SDFHx1_ASAP7_75t_R": (1350, "Sequential cell"),
    "BUFx4_ASAP7_75t_R": (378, "Timing Repair Buffer"),
    "INVx1_ASAP7_75t_SL": (162, "Inverter"),
    "TAPCELL_ASAP7_75t_R": (108, "Tap cell"),
    "FILLER_ASAP7_75t_R": (108, "Fill cell"),
    "DECAPx4_ASAP7_75t_R": (540, "Fill cell"),
}
FILL = ("FILLER_ASAP7_75t_R", "DECAPx4_ASAP7_75t_R")

# near the routed design, 8 x 27,100 + 18,000 = 234,800 against the planned 235,000
SLICE_CELLS = 27100
TOP_CELLS = 18000


def area(master):
    return CELLS.get(master, CELLS["NAND2x1_ASAP7_75t_R"])[0] * ROW / UNITS ** 2


class Layout:
    def __init__(self, design, die, cells, hold=0, slvt=0, slices=0):
        self.design = design
        self.die = die
        self.components = []
        for index in range(slices):
            self.components.append((f"u_slice_{index}", "exchange_slice", "FIXED"))
        for index in range(hold):
            self.components.append((f"hold{index + 100}", "BUFx4_ASAP7_75t_R", "PLACED"))
        for index in range(slvt):
            self.components.append((f"_{index}_", "INVx1_ASAP7_75t_SL", "PLACED"))
        rest = cells - hold - slvt
        for index in range(rest):
            master = "SDFHx1_ASAP7_75t_R" if index % 6 == 0 else "NAND2x1_ASAP7_75t_R"
            self.components.append((f"_{slvt + index}_", master, "PLACED"))
        for index in range(cells // 30):
            self.components.append((f"TAP_TAPCELL_ROW_{index}", "TAPCELL_ASAP7_75t_R", "FIXED"))
        for index in range(cells):
            self.components.append((f"FILLER_{index}", "FILLER_ASAP7_75t_R", "PLACED"))
        for index in range(cells // 100):
            self.components.append((f"DECAP_{index}", "DECAPx4_ASAP7_75t_R", "PLACED"))
        self.drop_end = False
        self.report_offset = 0

    def write(self, stem):
        lines = [
            "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.design} ;",
            f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {self.die[0]} {self.die[1]} ) ;",
            f"COMPONENTS {len(self.components)} ;",
        ]
        for count, (name, master, status) in enumerate(self.components):
            placement = f" + {status} ( {(count * 54) % 100000} {ROW * (count % 200)} ) N" if status else ""
            lines.append(f"    - {name} {master}{placement} ;")
        if not self.drop_end:
            lines += ["END COMPONENTS", "END DESIGN"]
        with open(stem + ".def", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        self.write_reports(stem)

    def write_reports(self, stem):
        classes = {}
        for name, master, status in self.components:
            if master == "exchange_slice":
                kind, size = "Macro", SLICE_DIE[0] * SLICE_DIE[1] / UNITS ** 2
            else:
                kind, size = CELLS.get(master, CELLS["NAND2x1_ASAP7_75t_R"])[1], area(master)
            count, total = classes.get(kind, (0, 0.0))
            classes[kind] = (count + 1, total + size)
        every = sum(count for count, _ in classes.values()) + self.report_offset
        lines = [f"{'Cell type report:':38} {'Count':>6} {'Area':>10}"]
        for kind, (count, total) in sorted(classes.items()):
            lines.append(f"  {kind:36} {count:6d} {total:10.2f}")
        lines.append(f"  {'Total':36} {every:6d} {sum(total for _, total in classes.values()):10.2f}")
        with open(stem + ".cells.txt", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        design = sum(total for kind, (_, total) in classes.items() if kind != "Fill cell")
        with open(stem + ".area.txt", "w") as handle:
            handle.write(f"Design area {design:.0f} um^2 50% utilization.\n")


def slice_layout(cells=SLICE_CELLS, hold=900, slvt=1200):
    return Layout("exchange_slice", SLICE_DIE, cells, hold=hold, slvt=slvt)


def top_layout(cells=TOP_CELLS, hold=300, slvt=600, slices=8):
    return Layout("exchange_spine", TOP_DIE, cells, hold=hold, slvt=slvt, slices=slices)


def hold_share(cells, hold):
    layout = slice_layout(cells=cells, hold=hold)
    logic = sum(area(master) for _, master, _ in layout.components if master not in FILL)
    return hold * area("BUFx4_ASAP7_75t_R") / logic


def hold_for_share(cells, share):
    # the fewest hold buffers that take the given share of the cell area
    low, high = 0, cells
    while low < high:
        middle = (low + high) // 2
        if hold_share(cells, middle) >= share:
            high = middle
        else:
            low = middle + 1
    return low


def cases():
    # name, expected item ("-" for a pass), slice layout, top layout
    yield "good", "-", slice_layout(), top_layout()
    yield "slvt_at_limit", "-", slice_layout(), top_layout(slvt=5040)
    yield "slice_hold", "exchange_slice hold buffers", slice_layout(hold=hold_for_share(SLICE_CELLS, 0.081)), top_layout()
    yield "top_slvt", "exchange_spine SLVT", slice_layout(), top_layout(slvt=5041)

    # 5% above the planned 235,000 is 246,750 cells
    yield "size_at_limit", "-", slice_layout(cells=28500), top_layout(cells=18750)
    yield "too_many", "all placed cells", slice_layout(cells=28500), top_layout(cells=18751)
    yield "too_few", "all placed cells", slice_layout(cells=25000), top_layout()
    yield "estimate_only", "all placed cells", slice_layout(cells=24000), top_layout(cells=12000)

    layout = slice_layout()
    layout.report_offset = 1
    yield "report_differs", "all inputs", layout, top_layout()
    layout = slice_layout()
    layout.components[5] = ("_5_", "NAND2x7_ASAP7_75t_R", "PLACED")
    yield "unknown_master", "all inputs", layout, top_layout()
    layout = slice_layout()
    layout.components[7] = layout.components[7][:2] + ("",)
    yield "unplaced", "all inputs", layout, top_layout()
    layout = slice_layout()
    layout.drop_end = True
    yield "truncated", "all inputs", layout, top_layout()
    yield "seven_slices", "all inputs", slice_layout(), top_layout(slices=7)
    yield "no_report", "all inputs", slice_layout(), top_layout()


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: make_cases.py FOLDER")
    folder = sys.argv[1]
    rows = []
    for name, item, block, top in cases():
        os.makedirs(os.path.join(folder, name), exist_ok=True)
        block.write(os.path.join(folder, name, "slice"))
        top.write(os.path.join(folder, name, "top"))
        rows.append(f"{name}\t{item}")
    os.remove(os.path.join(folder, "no_report", "slice.cells.txt"))
    with open(os.path.join(folder, "cases.tsv"), "w") as handle:
        handle.write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
