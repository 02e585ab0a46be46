#!/usr/bin/env python3
"""Static IR drop map of one level, VDD and VSS side by side, as a small PNG."""

import argparse
import csv
import json
import re
import struct
import subprocess
import sys
import textwrap
import zlib

import numpy

PANEL_PIXELS = 300
BIN_UM = 1.5
BAR_WIDTH = 12
MARGIN = 10
LABEL_WIDTH = 56
LINE_HEIGHT = 15
CHARACTER_WIDTH = 6
FONT = "DejaVu-Sans"
COLOURS = numpy.array([
    [48, 18, 160], [30, 110, 230], [20, 190, 200], [90, 210, 80],
    [240, 220, 40], [245, 130, 30], [200, 20, 20]], dtype=float)
EMPTY = (235, 235, 235)


def die_area(def_file):
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return [float(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"ir_map: no DIEAREA in {def_file}")


def read_voltages(path):
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: {path} has no voltage header")
        for fields in reader:
            if len(fields) != 6:
                sys.exit(f"ir_map: cannot read {fields} in {path}")
            rows.append((fields[0], float(fields[3]), float(fields[4]), float(fields[5])))
    if not rows:
        sys.exit(f"ir_map: no pin in {path}")
    return rows


def colour(fraction):
    scaled = numpy.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.floor(scaled).astype(int)
    high = numpy.minimum(low + 1, len(COLOURS) - 1)
    weight = (scaled - low)[..., None]
    return (COLOURS[low] * (1 - weight) + COLOURS[high] * weight).astype(numpy.uint8)


def panel(rows, reference, die, scale, blocks):
    x0, y0, x1, y1 = die
    width = int(round((x1 - x0) * scale))
    height = int(round((y1 - y0) * scale))

    # Pins are binned on a grid a little coarser than the rail pitch, or the rows
    # between two rails of a net would stay empty.
    bins_x = int(numpy.ceil((x1 - x0) / BIN_UM))
    bins_y = int(numpy.ceil((y1 - y0) / BIN_UM))
    worst = numpy.full((bins_y, bins_x), -1.0)

    def index(x, y):
        column = numpy.clip(((numpy.asarray(x) - x0) / BIN_UM).astype(int), 0, bins_x - 1)
        line = numpy.clip(((numpy.asarray(y) - y0) / BIN_UM).astype(int), 0, bins_y - 1)
        return line, column

    # a hardened block has one row, its worst pin, painted over its outline
    cells = []
    for name, x, y, voltage in rows:
        drop = abs(reference - voltage)
        if blocks and re.fullmatch(blocks[0], name):
            bottom, left = index(x - blocks[1] / 2, y - blocks[2] / 2)
            top, right = index(x + blocks[1] / 2, y + blocks[2] / 2)
            area = worst[bottom:top + 1, left:right + 1]
            numpy.maximum(area, drop, out=area)
        else:
            cells.append((x, y, drop))
    if cells:
        points = numpy.array(cells)
        numpy.maximum.at(worst, index(points[:, 0], points[:, 1]), points[:, 2])

    top = max(worst.max(), 1e-9)
    pixel_y = y1 - (numpy.arange(height) + 0.5) / scale
    pixel_x = x0 + (numpy.arange(width) + 0.5) / scale
    lines, _ = index(numpy.zeros(height), pixel_y)
    _, columns = index(pixel_x, numpy.zeros(width))
    raster = worst[lines[:, None], columns[None, :]]
    image = numpy.empty((height, width, 3), dtype=numpy.uint8)
    image[:] = EMPTY
    filled = raster >= 0
    image[filled] = colour(raster[filled] / top)
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0
    return image, top


def worst_pin(rows, reference):
    name, x, y, voltage = max(rows, key=lambda row: abs(reference - row[3]))
    return abs(reference - voltage), name, x, y


def drawn_on():
    result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    return f" on the tree of {result.stdout.strip()}" if result.returncode == 0 else ""


def write_png(path, image, note):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[line].tobytes() for line in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Software\x00" + note.encode()))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def signoff_notes(path):
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks", {})
    power = report.get("figures", {}).get("power_mw")
    total = [item["text"] for item in checks.get("power", {}).get("items", []) if item.get("name") == "total"]
    corner = re.search(r"corner (\S+)", total[0]).group(1) if total and "corner" in total[0] else None
    ir = checks.get("ir", {})
    if power is None or corner is None or not ir.get("items"):
        sys.exit(f"ir_map: {path} has no power, corner or ir items")
    lines = [f"workload power {power:.2f} mW at {corner}"]
    lines += [note for note in ir.get("notes", []) if "supplies" in note]
    lines += [f"sign-off {item['name']} {item['status']}: {item['text']}" for item in ir["items"]]
    return lines


def shift_notes(path, instance):
    with open(path) as handle:
        text = handle.read().splitlines()
    if not text or not re.match(r"^(PASS|FAIL|OPEN) shift IR: ", text[-1]):
        sys.exit(f"ir_map: {path} has no verdict")
    lines = [line for line in text if line.startswith(("checked on", "power at"))]
    if instance:
        own = [line for line in text if line.startswith(instance + " ")]
        if len(own) != 2:
            sys.exit(f"ir_map: {path} has no lines of {instance}")
        lines += ["the slice is fed at its own supply pins, as in its sign-off"] + own
    else:
        lines += [line for line in text if line.startswith("sources ")]
    return lines + [text[-1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--vss", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="layout, for the die outline")
    parser.add_argument("--title", required=True)
    parser.add_argument("--run", required=True, help="command and layout that made the voltage files")
    parser.add_argument("--signoff-report", help="report.json of the sign-off run")
    parser.add_argument("--shift-report", help="report.txt of the shift check")
    parser.add_argument("--instance", help="slice instance whose lines of the shift report are shown")
    parser.add_argument("--blocks", nargs=3, metavar=("PATTERN", "WIDTH", "HEIGHT"),
                        help="instances drawn as their outline in um, with the worst drop of their row")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    if bool(options.signoff_report) == bool(options.shift_report):
        sys.exit("ir_map: give exactly one of --signoff-report and --shift-report")
    if options.signoff_report:
        notes = signoff_notes(options.signoff_report)
    else:
        notes = shift_notes(options.shift_report, options.instance)
    blocks = (options.blocks[0], float(options.blocks[1]), float(options.blocks[2])) if options.blocks else None

    die = die_area(options.def_file)
    scale = PANEL_PIXELS / max(die[2] - die[0], die[3] - die[1])
    panels = []
    figures = []
    for net, path, reference in (("VDD", options.vdd, options.supply), ("VSS", options.vss, 0.0)):
        rows = read_voltages(path)
        image, top = panel(rows, reference, die, scale, blocks)
        drop, name, x, y = worst_pin(rows, reference)
        panels.append((net, image, top))
        figures.append(f"{net} worst {1000 * drop:.2f} mV ({100 * drop / options.supply:.2f}%) at {name} ({x:.1f}, {y:.1f})")

    # panels side by side, each with its colour bar
    panel_height = max(image.shape[0] for _, image, _ in panels)
    if blocks:
        notes.append(f"instances {blocks[0]} are drawn over their outline at the worst drop of their pins")
    text_lines = [options.title] + figures + notes + [f"run: {options.run}", f"drawn by scripts/ir_map.py{drawn_on()}"]
    canvas_width = sum(image.shape[1] + BAR_WIDTH + LABEL_WIDTH + 2 * MARGIN for _, image, _ in panels) + MARGIN
    canvas_width = max(canvas_width, 640)
    text_lines = [part for line in text_lines
                  for part in textwrap.wrap(line, (canvas_width - 2 * MARGIN) // CHARACTER_WIDTH, subsequent_indent="    ")]
    canvas_height = MARGIN + LINE_HEIGHT + panel_height + MARGIN + LINE_HEIGHT * len(text_lines) + MARGIN
    canvas = numpy.full((canvas_height, canvas_width, 3), 255, dtype=numpy.uint8)
    labels = []
    left = MARGIN
    bar = colour(numpy.linspace(1.0, 0.0, panel_height))[:, None, :]
    for net, image, top in panels:
        height, width, _ = image.shape
        row = MARGIN + LINE_HEIGHT
        canvas[row:row + height, left:left + width] = image
        labels.append((left, row - 3, f"{net} drop"))
        bar_left = left + width + MARGIN
        canvas[row:row + panel_height, bar_left:bar_left + BAR_WIDTH] = bar
        labels.append((bar_left + BAR_WIDTH + 3, row + 10, f"{1000 * top:.2f} mV"))
        labels.append((bar_left + BAR_WIDTH + 3, row + panel_height, "0 mV"))
        left = bar_left + BAR_WIDTH + LABEL_WIDTH + MARGIN
    text_top = MARGIN + LINE_HEIGHT + panel_height + MARGIN
    for index, line in enumerate(text_lines):
        labels.append((MARGIN, text_top + LINE_HEIGHT * (index + 1) - 3, line))

    raster = options.output + ".raw.png"
    write_png(raster, canvas, "scripts/ir_map.py")
    command = ["convert", raster, "-font", FONT, "-pointsize", "10", "-fill", "black"]
    for x, y, text in labels:
        command += ["-annotate", f"+{x}+{y}", text]
    command += ["-colors", "64", "-strip", "-set", "comment", "drawn by scripts/ir_map.py", options.output]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"ir_map: convert failed: {result.stderr.strip()}")
    subprocess.run(["rm", "-f", raster], check=True)


if __name__ == "__main__":
    main()
