#!/usr/bin/env python3
import copy
import os
import sys

UNITS = 1000
ROW = 270
SITE = 54
MARGIN = 540
DIE_WIDTH = 99072
DIE_HEIGHT = 50220
NOTCH_WIDTH = 42048
NOTCH_HEIGHT = 11610
TILES = 8
LANES = 56
CHAINS = 50
CHAIN_LENGTH = 4

CELL_SIZE = {
    "SDFHx1_ASAP7_75t_R": 1350, "DFFHQNx1_ASAP7_75t_R": 1080, "ICGx1_ASAP7_75t_R": 972,
    "AO22x1_ASAP7_75t_R": 486, "INVx1_ASAP7_75t_R": 162, "BUFx2_ASAP7_75t_R": 270,
    "BUFx24_ASAP7_75t_R": 1620, "NAND2x1_ASAP7_75t_R": 324, "TIELOx1_ASAP7_75t_R": 162,
}

# spare clusters in um, four in the slice's core below and beside the notch and three
# in each of the spine's turn regions
SLICE_SPARES = [(10.0, 5.0), (60.0, 5.0), (60.0, 30.0), (90.0, 45.0)]
SPINE_SPARES = [(40.0, 20.0), (104.0, 30.0), (170.0, 20.0), (40.0, 300.0), (104.0, 290.0), (170.0, 300.0)]
SPARE_MIX = [("flop", "SDFHx1_ASAP7_75t_R", 2), ("nand2", "NAND2x1_ASAP7_75t_R", 2), ("inv", "INVx1_ASAP7_75t_R", 1)]

SLICE_SETTINGS = {
    "utilization": "0.50", "notch_share": "0.10", "aspect": "2.0", "core_margin": "0.54",
    "tile_band": "2.7", "signal_layers": "M2-M6", "clock_layers": "M4-M6", "spare_clusters": SLICE_SPARES,
}
SPINE_SETTINGS = {"signal_layers": "M2-M7", "clock_layers": "M4-M7", "spare_clusters": SPINE_SPARES}


class Layout:
    def __init__(self, name, die):
        self.name = name
        self.die = die
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special = {"VDD": [], "VSS": []}
        self.nets = {}
        self.cells = []
        self.chains = []
        self.utilization = 0.5
        self.unstitched = False
        self.intruder = False
        self.spare_anchors = []
        self.spare_clocks = [f"group_clock_{group}" for group in range(4)]
        self.spares = []
        self.logic = []
        self.moved = {}

    def connect(self, net, *connections):
        self.nets.setdefault(net, []).extend(connections)

    def write(self, path):
        lines = [
            "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.name} ;",
            f"UNITS DISTANCE MICRONS {UNITS} ;",
            f"DIEAREA ( {self.die[0]} {self.die[1]} ) ( {self.die[2]} {self.die[3]} ) ;",
        ]
        for index, (x, y, sites) in enumerate(self.rows):
            orient = "N" if index % 2 == 0 else "FS"
            lines.append(f"ROW ROW_{index} asap7sc7p5t {x} {y} {orient} DO {sites} BY 1 STEP {SITE} 0 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, (master, x, y, orient) in self.components.items():
            lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins)} ;")
        for name, pin in self.pins.items():
            use = pin.get("use", "SIGNAL")
            special = " + SPECIAL" if use in ("POWER", "GROUND") else ""
            lines.append(f"    - {name} + NET {name}{special} + DIRECTION {pin['direction']} + USE {use}")
            for layer, box, (x, y) in pin["ports"]:
                lines.append("      + PORT")
                lines.append(f"        + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
                lines.append(f"        + FIXED ( {x} {y} ) N")
            lines[-1] += " ;"
        lines.append("END PINS")
        lines.append(f"BLOCKAGES {len(self.blockages)} ;")
        for kind, box in self.blockages:
            head = f"LAYER {kind}" if kind != "PLACEMENT" else "PLACEMENT"
            lines.append(f"    - {head} RECT ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) ;")
        lines.append("END BLOCKAGES")
        lines.append("SPECIALNETS 2 ;")
        for net, wires in self.special.items():
            use = "POWER" if net == "VDD" else "GROUND"
            lines.append(f"    - {net} ( PIN {net} ) ( * {net} ) + USE {use}")
            for index, (layer, width, start, end) in enumerate(wires):
                head = "      + ROUTED" if index == 0 else "      NEW"
                lines.append(f"{head} {layer} {width} + SHAPE STRIPE ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )")
            lines[-1] += " ;"
        lines.append("END SPECIALNETS")
        lines.append(f"NETS {len(self.nets)} ;")
        for net, connections in self.nets.items():
            pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
            lines.append(f"    - {net} {pins} + USE SIGNAL ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def write_settings(folder, settings):
    os.makedirs(folder, exist_ok=True)
    lines = []
    for name, value in settings.items():
        if isinstance(value, list):
            lines += [f"set {name} {{"] + [f"  {{{x:g} {y:g}}}" for x, y in value] + ["}"]
        else:
            lines.append(f"set {name} {value}")
    lines.append("set_routing_layers -signal $signal_layers -clock $clock_layers")
    with open(os.path.join(folder, "setup.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def slice_ports():
    ports = []
    for name in ("xclk", "xrst_n", "pclk", "presetn", "shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3",
                 "scan_en", "exchange_en", "apb_psel", "apb_penable", "apb_pwrite"):
        ports.append((name, "INPUT"))
    ports += [(f"scan_in[{i}]", "INPUT") for i in range(CHAINS)]
    ports += [(f"scan_out[{i}]", "OUTPUT") for i in range(CHAINS)]
    ports += [(f"slice_id[{i}]", "INPUT") for i in range(3)]
    ports += [(f"apb_paddr[{i}]", "INPUT") for i in range(8)]
    ports += [(f"apb_pwdata[{i}]", "INPUT") for i in range(32)]
    ports += [(f"apb_prdata[{i}]", "OUTPUT") for i in range(32)]
    ports.append(("apb_pready", "OUTPUT"))
    return ports


def tile_ports(tiles, offset=0):
    ports = []
    for tile in range(offset, offset + tiles):
        ports.append((f"tile_tx_valid[{tile}]", "INPUT"))
        ports += [(f"tile_tx_data[{32 * tile + bit}]", "INPUT") for bit in range(32)]
        ports += [(f"tile_rx_sel[{6 * tile + bit}]", "INPUT") for bit in range(6)]
        ports.append((f"tile_rx_valid[{tile}]", "OUTPUT"))
        ports += [(f"tile_rx_data[{32 * tile + bit}]", "OUTPUT") for bit in range(32)]
    return ports


def tracks(start, step, low, high):
    first = start + max(0, -(-(low - start) // step)) * step
    return list(range(first, high + 1, step))


def take_middle(slots, count):
    if len(slots) < count:
        raise SystemExit(f"{count} pins for {len(slots)} places")
    first = (len(slots) - count) // 2
    return slots[first:first + count]


def lay_spares(layout, clock_nets, chained=()):
    # Each cluster is laid in one row from its anchor, with its inputs on the cluster's tie
    # net, the flip-flops' clocks on the listed nets in turn and the outputs open. A spare
    # that a case puts on a chain is connected by its chain instead.
    flops = 0
    for index, (x, y) in enumerate(layout.spare_anchors):
        name = f"spare_{index:02d}"
        tie = f"{name}_tie"
        cursor = round(x * UNITS)
        level = round(y * UNITS) // ROW * ROW
        cells = [(f"{name}_{kind}_{number}", master) for kind, master, count in SPARE_MIX for number in range(count)]
        cells.append((f"{name}_hold", "TIELOx1_ASAP7_75t_R"))
        for cell, master in cells:
            layout.spares.append((cell, master, cursor, level))
            cursor += CELL_SIZE[master]
            if not clock_nets:
                continue
            if master.startswith("SDFH") and cell not in chained:
                layout.connect(clock_nets[flops % len(clock_nets)], (cell, "CLK"))
                layout.connect(tie, (cell, "SI"), (cell, "D"), (cell, "SE"))
                flops += 1
            elif master.startswith("TIELO"):
                layout.connect(tie, (cell, "L"))
            elif not master.startswith("SDFH"):
                layout.connect(tie, (cell, "A"))


def good_slice():
    layout = Layout("exchange_slice", (0, 0, DIE_WIDTH, DIE_HEIGHT))
    notch_bottom = DIE_HEIGHT - NOTCH_HEIGHT
    notch = (0, notch_bottom, NOTCH_WIDTH, DIE_HEIGHT)

    # rows, cut back beside the notch
    row_count = (DIE_HEIGHT - 2 * MARGIN) // ROW
    notch_start = MARGIN + -(-(NOTCH_WIDTH - MARGIN) // SITE) * SITE
    full_sites = (DIE_WIDTH - 2 * MARGIN) // SITE
    for index in range(row_count):
        y = MARGIN + index * ROW
        if y + ROW > notch_bottom:
            layout.rows.append((notch_start, y, (DIE_WIDTH - MARGIN - notch_start) // SITE))
        else:
            layout.rows.append((MARGIN, y, full_sites))

    # keep-outs
    layout.blockages.append(("PLACEMENT", notch))
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        layout.blockages.append((layer, (0, notch_bottom + 45, NOTCH_WIDTH, DIE_HEIGHT)))

    # ring pins, bit-major, on M3 every track and M5 every second track
    low, high = NOTCH_WIDTH + 1000, DIE_WIDTH - 1000
    slots = sorted([(x, "M3") for x in tracks(9, 36, low, high)] + [(x, "M5") for x in tracks(12, 96, low, high)])
    ring = []
    for bit in range(33):
        for lane in range(LANES):
            ring.append((lane, bit))
    for (lane, bit), (x, layer) in zip(ring, take_middle(slots, len(ring))):
        half = 9 if layer == "M3" else 12
        suffix = f"data[{32 * lane + bit}]" if bit < 32 else f"valid[{lane}]"
        layout.pins[f"ring_in_{suffix}"] = {"direction": "INPUT", "ports": [(layer, (-half, -19, half, 19), (x, 19))]}
        layout.pins[f"ring_out_{suffix}"] = {"direction": "OUTPUT",
                                             "ports": [(layer, (-half, -19, half, 19), (x, DIE_HEIGHT - 19))]}

    # tile pins below the notch, M4 and M6 on every second track
    slots = sorted([(y, "M4") for y in tracks(12, 96, 1000, notch_bottom - 1000)]
                   + [(y, "M6") for y in tracks(16, 128, 1000, notch_bottom - 1000)])
    tiles = tile_ports(TILES)
    for (name, direction), (y, layer) in zip(tiles, take_middle(slots, len(tiles))):
        box = (-42, -12, 42, 12) if layer == "M4" else (-35, -16, 35, 16)
        layout.pins[name] = {"direction": direction, "ports": [(layer, box, (box[2], y))]}

    # control pins on the east edge
    control = slice_ports()
    slots = tracks(12, 192, 1000, DIE_HEIGHT - 1000)
    for (name, direction), y in zip(control, take_middle(slots, len(control))):
        layout.pins[name] = {"direction": direction, "ports": [("M4", (-42, -12, 42, 12), (DIE_WIDTH - 42, y))]}

    # supply, clear of the tile band
    band_edge = 3312
    for index, y in enumerate(range(1384, DIE_HEIGHT - MARGIN, 2700)):
        net = "VDD" if index % 2 == 0 else "VSS"
        start = band_edge if y < notch_bottom else NOTCH_WIDTH + 72
        layout.special[net].append(("M6", 288, (start, y), (DIE_WIDTH - MARGIN, y)))
        pin = layout.pins.setdefault(net, {"direction": "INOUT", "use": "POWER" if net == "VDD" else "GROUND", "ports": []})
        pin["ports"].append(("M6", (0, -144, DIE_WIDTH - MARGIN - start, 144), (start, y)))
    for index, x in enumerate(range(2192, DIE_WIDTH - MARGIN, 10368)):
        net = "VDD" if index % 2 == 0 else "VSS"
        top = notch_bottom - 500 if x < NOTCH_WIDTH else DIE_HEIGHT - 787
        layout.special[net].append(("M5", 120, (x, 787), (x, top)))

    # clocks: a mux per shift group, then its gate
    layout.cells.append(("u_scan_en_inv", "INVx1_ASAP7_75t_R"))
    layout.connect("scan_en", ("PIN", "scan_en"), ("u_scan_en_inv", "A"))
    layout.connect("scan_en_n", ("u_scan_en_inv", "Y"))
    layout.cells.append(("u_enable_reg", "DFFHQNx1_ASAP7_75t_R"))
    layout.connect("xclk", ("PIN", "xclk"), ("u_enable_reg", "CLK"))
    layout.connect("exchange_en", ("PIN", "exchange_en"), ("u_enable_reg", "D"))
    layout.connect("gate_enable", ("u_enable_reg", "QN"))
    for group, functional in [(0, "xclk"), (1, "xclk"), (2, "xclk"), (3, "xclk"), ("apb", "pclk")]:
        phase = 0 if group == "apb" else group
        mux = f"u_clock_mux_{group}"
        layout.cells.append((mux, "AO22x1_ASAP7_75t_R"))
        if functional == "pclk":
            layout.connect("pclk", ("PIN", "pclk"))
        layout.connect(functional, (mux, "B1"))
        layout.connect(f"shift_clk{phase}", (mux, "A1"))
        layout.connect("scan_en", (mux, "A2"))
        layout.connect("scan_en_n", (mux, "B2"))
        layout.connect(f"group_clock_{group}", (mux, "Y"))
        if group != "apb":
            gate = f"u_clock_gate_{group}"
            layout.cells.append((gate, "ICGx1_ASAP7_75t_R"))
            layout.connect(f"group_clock_{group}", (gate, "CLK"))
            layout.connect("gate_enable", (gate, "ENA"))
            layout.connect("scan_en", (gate, "SE"))
            layout.connect(f"gated_clock_{group}", (gate, "GCLK"))
    for phase in range(4):
        layout.connect(f"shift_clk{phase}", ("PIN", f"shift_clk{phase}"))

    # scan chains: chain 0 holds the pclk registers, chain c the xclk group c mod 4
    for chain in range(CHAINS):
        clock = "group_clock_apb" if chain == 0 else f"gated_clock_{chain % 4}"
        layout.chains.append([clock] * CHAIN_LENGTH)
    layout.spare_anchors = list(SLICE_SPARES)
    return layout, notch


def finish_slice(layout):
    layout = copy.deepcopy(layout)
    chained = {entry[1] for clocks in layout.chains for entry in clocks if isinstance(entry, tuple)}
    lay_spares(layout, layout.spare_clocks, chained)
    for chain, clocks in enumerate(layout.chains):
        source_net = f"scan_in[{chain}]"
        layout.connect(source_net, ("PIN", source_net))
        for position, clock in enumerate(clocks):
            # a chained spare is named by the case and already laid
            clock, flop = clock if isinstance(clock, tuple) else (clock, f"u_chain_{chain}_{position}")
            if not flop.startswith("spare_"):
                layout.cells.append((flop, "SDFHx1_ASAP7_75t_R"))
            layout.connect(clock, (flop, "CLK"))
            layout.connect("scan_en", (flop, "SE"))
            layout.connect(f"{flop}_q" if layout.unstitched else source_net, (flop, "SI"))
            source_net = f"{flop}_q"
            layout.connect(source_net, (flop, "QN"))
        buffer = f"u_scan_out_buffer_{chain}"
        layout.cells.append((buffer, "BUFx2_ASAP7_75t_R"))
        layout.connect(source_net, (buffer, "A"))
        layout.connect(f"scan_out[{chain}]", (buffer, "Y"), ("PIN", f"scan_out[{chain}]"))

    # fill the rows to half the notched core with unconnected logic
    core = sum(sites * SITE * ROW for _, _, sites in layout.rows)
    used = sum(CELL_SIZE[master] * ROW for _, master in layout.cells)
    used += sum(CELL_SIZE[master] * ROW for _, master, _, _ in layout.spares)
    wanted = int(core * layout.utilization) - used
    big = CELL_SIZE["BUFx24_ASAP7_75t_R"] * ROW
    small = CELL_SIZE["BUFx2_ASAP7_75t_R"] * ROW
    for index in range(wanted // big):
        layout.cells.append((f"u_logic_{index}", "BUFx24_ASAP7_75t_R"))
    for index in range((wanted % big) // small):
        layout.cells.append((f"u_logic_small_{index}", "BUFx2_ASAP7_75t_R"))

    row_index, cursor = 0, layout.rows[0][0]
    for name, master in layout.cells:
        width = CELL_SIZE[master]
        x, y, sites = layout.rows[row_index]
        if cursor + width > x + sites * SITE:
            row_index += 1
            x, y, sites = layout.rows[row_index]
            cursor = x
        layout.components[name] = (master, cursor, y, "N" if row_index % 2 == 0 else "FS")
        cursor += width
    for name, master, x, y in layout.spares:
        layout.components[name] = (master, x, y, "N" if (y // ROW) % 2 == 0 else "FS")
    return layout


def finish_spine(layout):
    layout = copy.deepcopy(layout)
    lay_spares(layout, [])
    for name, master, x, y in layout.spares + layout.logic:
        layout.components[name] = (master, x, y, "N")
    return layout


def good_spine(slice_notch):
    width, height = DIE_WIDTH, DIE_HEIGHT
    stacked, between, side, turn = 6000, 10000, 20000, 60000
    die = (0, 0, 2 * side + 2 * width + between, 2 * turn + 4 * height + 3 * stacked)
    layout = Layout("exchange_spine", die)
    boxes = {}
    for k in range(8):
        if k < 4:
            x, y, orient = side, turn + k * (height + stacked), "N"
        else:
            x, y, orient = side + width + between, turn + (7 - k) * (height + stacked), "S"
        layout.components[f"u_slice_{k}"] = ("exchange_slice", x, y, orient)
        boxes[k] = (x, y, x + width, y + height)

        # the slice's notch, turned with it
        if orient == "N":
            notch = (x + slice_notch[0], y + slice_notch[1], x + slice_notch[2], y + slice_notch[3])
        else:
            notch = (x + width - slice_notch[2], y + height - slice_notch[3],
                     x + width - slice_notch[0], y + height - slice_notch[1])
        layout.blockages.append(("PLACEMENT", notch))
        for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
            layout.blockages.append((layer, notch))

    # tile pins level with their slices
    for k in range(8):
        ports = tile_ports(TILES, TILES * k)
        ys = tracks(12, 48, boxes[k][1] + 2000, boxes[k][3] - 2000)
        for (name, direction), y in zip(ports, take_middle(ys, len(ports))):
            x = 42 if k < 4 else die[2] - 42
            layout.pins[name] = {"direction": direction, "ports": [("M4", (-42, -12, 42, 12), (x, y))]}

    # control pins on the top edge near the centre
    control = [(n, d) for n, d in slice_ports() if not n.startswith(("shift_clk", "scan_in", "scan_out", "slice_id"))]
    control = [(n, d) for n, d in control if not n.startswith("apb_paddr")]
    control += [("tclk", "INPUT"), ("scan_mode", "INPUT"), ("shift_clk_out", "OUTPUT"), ("apb_pslverr", "OUTPUT")]
    control += [(f"apb_paddr[{i}]", "INPUT") for i in range(12)]
    control += [(f"scan_in[{i}]", "INPUT") for i in range(120)] + [(f"scan_out[{i}]", "OUTPUT") for i in range(120)]
    centre = die[2] // 2
    xs = tracks(12, 96, centre - 20000, centre + 20000)
    for (name, direction), x in zip(control, take_middle(xs, len(control))):
        layout.pins[name] = {"direction": direction, "ports": [("M5", (-12, -19, 12, 19), (x, die[3] - 19))]}

    # a few turn registers in each turn region, and the spare clusters
    for index in range(8):
        y = 10 * ROW if index < 4 else die[3] - 30 * ROW
        layout.logic.append((f"u_turn_register_{index}", "SDFHx1_ASAP7_75t_R", 30000 + 20000 * (index % 4), y))
    layout.spare_anchors = list(SPINE_SPARES)
    return layout


def move_pin(layout, name, dx=0, dy=0, to=None):
    ports = []
    for layer, box, (x, y) in layout.pins[name]["ports"]:
        if to is not None:
            x, y = to
        ports.append((layer, box, (x + dx, y + dy)))
    layout.pins[name]["ports"] = ports


def change_pin_layer(layout, name, layer):
    layout.pins[name]["ports"] = [(layer, box, place) for _, box, place in layout.pins[name]["ports"]]


def remove_blockage(layout, kind, number=0):
    layout.blockages.remove([b for b in layout.blockages if b[0] == kind][number])


def move_slice(layout, name, dx=0, dy=0, orient=None):
    master, x, y, old = layout.components[name]
    layout.components[name] = (master, x + dx, y + dy, orient or old)


# slice edits

def fill_less(layout):
    layout.utilization = 0.47


def drop_notch(layout):
    remove_blockage(layout, "PLACEMENT")


def shrink_notch(layout):
    box = [b for b in layout.blockages if b[0] == "PLACEMENT"][0][1]
    remove_blockage(layout, "PLACEMENT")
    layout.blockages.append(("PLACEMENT", (0, box[1] + NOTCH_HEIGHT // 2, NOTCH_WIDTH // 2, DIE_HEIGHT)))


def open_notch_m4(layout):
    remove_blockage(layout, "M4")


def row_into_notch(layout):
    _, y, _ = layout.rows[-1]
    layout.rows[-1] = (MARGIN, y, (DIE_WIDTH - 2 * MARGIN) // SITE)


def cell_into_notch(layout):
    layout.intruder = True


def ring_in_on_top(layout):
    move_pin(layout, "ring_in_data[5]", dy=DIE_HEIGHT - 38)


def tile_beside_notch(layout):
    move_pin(layout, "tile_rx_data[255]", to=(42, DIE_HEIGHT - NOTCH_HEIGHT + 100))


def apb_on_tile_edge(layout):
    move_pin(layout, "apb_pready", to=(42, 20000))


def ring_on_m4(layout):
    change_pin_layer(layout, "ring_in_data[64]", "M4")
    change_pin_layer(layout, "ring_out_data[64]", "M4")


def lane_major(layout):
    for side in ("in", "out"):
        first, second = layout.pins[f"ring_{side}_data[0]"], layout.pins[f"ring_{side}_data[33]"]
        first["ports"], second["ports"] = second["ports"], first["ports"]


def shift_ring_out(layout):
    move_pin(layout, "ring_out_data[100]", dx=-1000)


def strap_into_tile_band(layout):
    layer, width, (_, y), end = layout.special["VDD"][0]
    layout.special["VDD"][0] = (layer, width, (MARGIN, y), end)


def load_phase_zero(layout):
    for chain in (1, 5, 9, 13):
        layout.chains[chain] = ["gated_clock_0"] * CHAIN_LENGTH


def mix_phases(layout):
    layout.chains[6] = ["gated_clock_2"] * (CHAIN_LENGTH - 1) + ["gated_clock_3"]


def lengthen_chain(layout):
    layout.chains[7].append("gated_clock_3")


def unstitch(layout):
    layout.unstitched = True


def spares_on_phase_zero(layout):
    # the eight spare flip-flops would take phase 0 from 25.9% to 28.7% if they counted
    layout.spare_clocks = ["group_clock_0"]


def no_spares(layout):
    layout.spare_anchors = []


def spare_into_notch(layout):
    layout.moved["spare_01_nand2_0"] = (5000, DIE_HEIGHT - 3000)


def spare_into_chain(layout):
    layout.chains[5].insert(2, ("gated_clock_1", "spare_02_flop_1"))


SLICE_CASES = [
    ("good", None, None, {}),
    ("utilization_low", "utilization", fill_less, {}),
    ("utilization_setting", "utilization", None, {"utilization": "0.45"}),
    ("aspect_setting", "outline", None, {"aspect": "1.5"}),
    ("notch_missing", "notch", drop_notch, {}),
    ("notch_small", "notch", shrink_notch, {}),
    ("notch_share_unset", "notch", None, {"notch_share": None}),
    ("notch_m4_open", "notch keep-out", open_notch_m4, {}),
    ("notch_row_inside", "notch keep-out", row_into_notch, {}),
    ("notch_cell_inside", "notch keep-out", cell_into_notch, {}),
    ("ring_in_on_top", "pin sides", ring_in_on_top, {}),
    ("tile_beside_notch", "pin sides", tile_beside_notch, {}),
    ("apb_on_tile_edge", "pin sides", apb_on_tile_edge, {}),
    ("ring_on_m4", "pin layers", ring_on_m4, {}),
    ("ring_lane_major", "ring order", lane_major, {}),
    ("ring_out_shifted", "ring alignment", shift_ring_out, {}),
    ("strap_in_tile_band", "tile band", strap_into_tile_band, {}),
    ("tile_band_unset", "tile band", None, {"tile_band": None}),
    ("signal_on_m7", "routing layers", None, {"signal_layers": "M2-M7"}),
    ("phase_zero_heavy", "scan phases", load_phase_zero, {}),
    ("chain_mixes_phases", "scan chains", mix_phases, {}),
    ("chain_unbalanced", "scan chains", lengthen_chain, {}),
    ("chains_unstitched", "scan chains", unstitch, {}),
    ("spares_apart_from_phases", None, spares_on_phase_zero, {}),
    ("spares_missing", "spare cells", no_spares, {}),
    ("spare_in_notch", "spare cells", spare_into_notch, {}),
    ("anchor_in_notch", "spare cells", None, {"spare_clusters": SLICE_SPARES + [(10.0, 45.0)]}),
    ("spare_clusters_unset", "spare cells", None, {"spare_clusters": None}),
    ("spare_in_chain", "scan chains", spare_into_chain, {}),
]


# spine edits

def turn_slice(layout):
    move_slice(layout, "u_slice_5", orient="N")


def widen_stacked_channel(layout):
    for k in (1, 2, 3):
        move_slice(layout, f"u_slice_{k}", dy=8000)


def widen_centre_channel(layout):
    for k in range(4, 8):
        move_slice(layout, f"u_slice_{k}", dx=4000)


def open_notch_m3(layout):
    remove_blockage(layout, "M3", 2)


def tile_pin_on_west(layout):
    move_pin(layout, "tile_rx_data[1700]", to=(42, 100000))


def floorplan_only(layout):
    layout.spare_anchors = []
    layout.logic = []


def spine_without_spares(layout):
    layout.spare_anchors = []


def spare_into_centre_channel(layout):
    layout.moved["spare_00_nand2_0"] = (DIE_WIDTH + 20000 + 5000, 150000)


def spare_into_stacked_channel(layout):
    layout.moved["spare_03_inv_0"] = (50000, 60000 + DIE_HEIGHT + 3000)


def spare_into_slice_notch(layout):
    layout.moved["spare_04_flop_0"] = (25000, 60000 + DIE_HEIGHT - NOTCH_HEIGHT + 1000)


SPINE_CASES = [
    ("good", None, None, {}),
    ("slice_turned", "slice placement", turn_slice, {}),
    ("channel_wide", "channels", widen_stacked_channel, {}),
    ("columns_apart", "channels", widen_centre_channel, {}),
    ("notch_m3_open", "notch keep-out", open_notch_m3, {}),
    ("tile_pin_wrong_edge", "pin sides", tile_pin_on_west, {}),
    ("signal_on_m8", "routing layers", None, {"signal_layers": "M2-M8"}),
    ("floorplan_only", None, floorplan_only, {}),
    ("spares_missing", "spare cells", spine_without_spares, {}),
    ("spare_in_centre_channel", "spare cells", spare_into_centre_channel, {}),
    ("spare_in_stacked_channel", "spare cells", spare_into_stacked_channel, {}),
    ("spare_in_notch", "spare cells", spare_into_slice_notch, {}),
    ("anchor_in_channel", "spare cells", None, {"spare_clusters": SPINE_SPARES + [(124.0, 150.0)]}),
]


def variants(good, cases, base_settings):
    for name, item, edit, changes in cases:
        layout = copy.deepcopy(good)
        if edit:
            edit(layout)
        settings = dict(base_settings)
        settings.update(changes)
        settings = {key: value for key, value in settings.items() if value is not None}
        yield name, item, layout, settings


def write_case(folder, layout, settings, level):
    os.makedirs(folder, exist_ok=True)
    if level == "slice":
        layout = finish_slice(layout)
        if layout.intruder:
            master, _, _, orient = layout.components["u_logic_0"]
            layout.components["u_logic_0"] = (master, 5000, DIE_HEIGHT - 3000, orient)
    else:
        layout = finish_spine(layout)
    for name, (x, y) in layout.moved.items():
        master, _, _, orient = layout.components[name]
        layout.components[name] = (master, x, y, orient)
    layout.write(os.path.join(folder, "design.def"))
    write_settings(os.path.join(folder, "flow"), settings)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: make_cases.py OUTPUT_DIR")
    output = sys.argv[1]
    slice_layout, notch = good_slice()
    spine_layout = good_spine(notch)
    manifest = []
    for level, good, cases, settings in (("slice", slice_layout, SLICE_CASES, SLICE_SETTINGS),
                                         ("spine", spine_layout, SPINE_CASES, SPINE_SETTINGS)):
        for name, item, layout, values in variants(good, cases, settings):
            write_case(os.path.join(output, level, name), layout, values, level)
            manifest.append((level, name, item or "-"))

    # a placement that ends early cannot be read
    with open(os.path.join(output, "slice", "good", "design.def")) as handle:
        text = handle.read()
    folder = os.path.join(output, "slice", "truncated")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "design.def"), "w") as handle:
        handle.write(text[:len(text) // 2])
    write_settings(os.path.join(folder, "flow"), SLICE_SETTINGS)
    manifest.append(("slice", "truncated", "inputs"))

    with open(os.path.join(output, "cases.tsv"), "w") as handle:
        for row in manifest:
            handle.write("\t".join(row) + "\n")
    print(f"cases: {len(manifest)} written to {output}")


if __name__ == "__main__":
    main()
