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
    "NOR2x1_ASAP7_75t_R": (324, "Multi-Input combinational cell"),
    "INVx1_ASAP7_75t_R": (162, "Inverter"),
    "AOI21x1_ASAP7_75t_R": (432, "Multi-Input combinational cell"),
    "OAI21x1_ASAP7_75t_R": (432, "Multi-Input combinational cell"),
    "AO22x1_ASAP7_75t_R": (486, "Multi-Input combinational cell"),
    "XOR2x1_ASAP7_75t_R": (648, "Multi-Input combinational cell"),
    "BUFx2_ASAP7_75t_R": (270, "Buffer"),
    "BUFx6f_ASAP7_75t_R": (540, "Buffer"),
    "TIEHIx1_ASAP7_75t_R": (162, "Tie cell"),
    "TIELOx1_ASAP7_75t_R": (162, "Tie cell"),
}
FILL = ("FILLER_ASAP7_75t_R", "DECAPx4_ASAP7_75t_R")

# one spare cluster, as the flow lays it, and its tie cell
SPARE_MIX = [
    ("flop", "SDFHx1_ASAP7_75t_R", 2), ("nand2", "NAND2x1_ASAP7_75t_R", 2), ("nor2", "NOR2x1_ASAP7_75t_R", 2),
    ("inv", "INVx1_ASAP7_75t_R", 2), ("aoi21", "AOI21x1_ASAP7_75t_R", 1), ("oai21", "OAI21x1_ASAP7_75t_R", 1),
    ("ao22", "AO22x1_ASAP7_75t_R", 1), ("xor2", "XOR2x1_ASAP7_75t_R", 1), ("buf2", "BUFx2_ASAP7_75t_R", 1),
    ("buf6", "BUFx6f_ASAP7_75t_R", 1), ("tiehi", "TIEHIx1_ASAP7_75t_R", 1), ("tielo", "TIELOx1_ASAP7_75t_R", 1),
]
SPARE_HOLDER = "TIELOx1_ASAP7_75t_R"

# The logic is laid over 100 by 54 um at both levels, so clusters on a grid over that
# area reach every register within about 14 um at the slice and 22 um at the top.
SLICE_GRID = (6, 5)
TOP_GRID = (4, 3)
LOGIC_SPAN = (100000, 200 * ROW)

# near the routed design, 8 x 27,100 + 18,000 = 234,800 against the planned 235,000
SLICE_CELLS = 27100
TOP_CELLS = 18000


def area(master):
    return CELLS.get(master, CELLS["NAND2x1_ASAP7_75t_R"])[0] * ROW / UNITS ** 2


def grid(columns, rows):
    step_x, step_y = LOGIC_SPAN[0] // columns, LOGIC_SPAN[1] // rows
    return [(step_x // 2 + column * step_x, step_y // 2 + row * step_y) for row in range(rows) for column in range(columns)]


def spare_clusters(anchors, flops_at=None, gates_at=None):
    # flops_at and gates_at keep that kind in the listed clusters alone
    cells = []
    for index, (x, y) in enumerate(anchors):
        cursor = x
        for kind, master, count in SPARE_MIX:
            if kind == "flop" and flops_at is not None and index not in flops_at:
                continue
            if kind not in ("flop", "tiehi", "tielo") and gates_at is not None and index not in gates_at:
                continue
            for number in range(count):
                cells.append((f"spare_{index:02d}_{kind}_{number}", master, "FIXED", (cursor, y)))
                cursor += CELLS[master][0]
        cells.append((f"spare_{index:02d}_hold", SPARE_HOLDER, "FIXED", (cursor, y)))
    return cells


# the top's slices in two columns above its logic, which stands in the turn region below them
def slice_place(index):
    return (3456 + (index // 4) * 121410, 60000 + (index % 4) * 58000)


class Layout:
    def __init__(self, design, die, cells, hold=0, slvt=0, slices=0, spares=(), beside=()):
        self.design = design
        self.die = die
        self.components = []
        for index in range(slices):
            self.components.append((f"u_slice_{index}", "exchange_slice", "FIXED", slice_place(index)))
        for index, place in enumerate(beside):
            self.components.append((f"u_control_{index}", "SDFHx1_ASAP7_75t_R", "PLACED", place))
        for index in range(hold):
            self.components.append((f"hold{index + 100}", "BUFx4_ASAP7_75t_R", "PLACED"))
        for index in range(slvt):
            self.components.append((f"_{index}_", "INVx1_ASAP7_75t_SL", "PLACED"))
        rest = cells - hold - slvt - len(beside)
        for index in range(rest):
            master = "SDFHx1_ASAP7_75t_R" if index % 6 == 0 else "NAND2x1_ASAP7_75t_R"
            self.components.append((f"_{slvt + index}_", master, "PLACED"))
        for index in range(cells // 30):
            self.components.append((f"TAP_TAPCELL_ROW_{index}", "TAPCELL_ASAP7_75t_R", "FIXED"))
        for index in range(cells):
            self.components.append((f"FILLER_{index}", "FILLER_ASAP7_75t_R", "PLACED"))
        for index in range(cells // 100):
            self.components.append((f"DECAP_{index}", "DECAPx4_ASAP7_75t_R", "PLACED"))
        self.components += list(spares)
        self.drop_end = False
        self.report_offset = 0

    def write(self, stem):
        lines = [
            "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.design} ;",
            f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {self.die[0]} {self.die[1]} ) ;",
            f"COMPONENTS {len(self.components)} ;",
        ]
        for count, (name, master, status, *place) in enumerate(self.components):
            x, y = place[0] if place else ((count * 54) % LOGIC_SPAN[0], ROW * (count % 200))
            placement = f" + {status} ( {x} {y} ) N" if status else ""
            lines.append(f"    - {name} {master}{placement} ;")
        if not self.drop_end:
            lines += ["END COMPONENTS", "END DESIGN"]
        with open(stem + ".def", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        self.write_reports(stem)

    def write_reports(self, stem):
        classes = {}
        for name, master, *_ in self.components:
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


def slice_layout(cells=SLICE_CELLS, hold=900, slvt=1200, spares=None):
    spares = spare_clusters(grid(*SLICE_GRID)) if spares is None else spares
    return Layout("exchange_slice", SLICE_DIE, cells, hold=hold, slvt=slvt, spares=spares)


# two control registers in the centre channel, within the reach beside the slices
CHANNEL_REGISTERS = ((118000, 100000), (118000, 140000))


def top_layout(cells=TOP_CELLS, hold=300, slvt=600, slices=8, spares=None, beside=CHANNEL_REGISTERS):
    spares = spare_clusters(grid(*TOP_GRID)) if spares is None else spares
    return Layout("exchange_spine", TOP_DIE, cells, hold=hold, slvt=slvt, slices=slices, spares=spares,
                  beside=beside)


def hold_share(cells, hold):
    layout = slice_layout(cells=cells, hold=hold, spares=[])
    logic = sum(area(master) for _, master, *_ in layout.components if master not in FILL)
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

    # spares missing at a level, too many or too few, and clusters that leave registers far
    # from a spare flip-flop or a spare gate. The size, SLVT and hold cases above carry
    # spares beside logic at the limit, and they come out as expected only when the
    # spares are left out of the logic.
    yield "slice_no_spares", "exchange_slice spare cells", slice_layout(spares=[]), top_layout()
    yield "top_no_spares", "exchange_spine spare cells", slice_layout(), top_layout(spares=[])
    yield "top_no_spares_in_all", "all spare cells", slice_layout(), top_layout(spares=[])
    yield "slice_spares_over", "exchange_slice spare cells", \
        slice_layout(spares=spare_clusters(grid(8, 5))), top_layout()
    yield "slice_spares_under", "exchange_slice spare cells", \
        slice_layout(spares=spare_clusters(grid(5, 3))), top_layout()
    yield "slice_flops_far", "exchange_slice spare flip-flop reach", \
        slice_layout(spares=spare_clusters(grid(*SLICE_GRID), flops_at=range(3))), top_layout()
    yield "slice_gates_far", "exchange_slice spare gate reach", \
        slice_layout(spares=spare_clusters(grid(*SLICE_GRID), gates_at=range(3))), top_layout()
    yield "top_flops_far", "exchange_spine spare flip-flop reach", \
        slice_layout(), top_layout(spares=spare_clusters([(x, y + 200000) for x, y in grid(*TOP_GRID)]))
    yield "top_control_far", "exchange_spine spare gate reach beside the slices", \
        slice_layout(), top_layout(beside=CHANNEL_REGISTERS + ((118000, 250000),))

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
