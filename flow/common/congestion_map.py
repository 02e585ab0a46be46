"""Usage: congestion_map.py REPORT DEF PNG"""
import re
import struct
import sys
import zlib


def read_report(path):
    cells = []
    box = None
    comment = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("comment:"):
                found = re.search(r"capacity:(\d+) usage:(\d+)", line)
                comment = (int(found.group(1)), int(found.group(2)))
            elif line.startswith("bbox"):
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", line.split("on Layer")[0])]
                box = numbers[:4]
                if comment is not None:
                    cells.append((box, comment[0], comment[1]))
                comment = None
    return cells


def read_def(path):
    units = 1000.0
    die = None
    blockages = []
    in_blockages = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in values[:4]]
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif line.startswith("END BLOCKAGES"):
                in_blockages = False
            elif in_blockages and "RECT" in line and "LAYER M1 " in line:
                values = [float(value) for value in re.findall(r"-?\d+", line.split("RECT")[1])]
                blockages.append([value / units for value in values[:4]])
    return die, blockages


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    report, def_path, png = sys.argv[1:4]
    cells = read_report(report)
    die, blockages = read_def(def_path)
    scale = 8.0
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([24, 24, 24] * width * height)

    def fill(box, colour):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width, int((box[2] - die[0]) * scale) + 1)
        y0 = max(0, int((box[1] - die[1]) * scale))
        y1 = min(height, int((box[3] - die[1]) * scale) + 1)
        for y in range(y0, y1):
            row = height - 1 - y
            for x in range(x0, x1):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    # keep-outs in grey, overflowed gcells from yellow (just over) to red (twice the capacity)
    for box in blockages:
        fill(box, (90, 90, 90))
    worst = {}
    for box, capacity, usage in cells:
        key = tuple(box)
        ratio = usage / capacity if capacity else 4.0
        worst[key] = max(worst.get(key, 0.0), ratio)
    for box, ratio in worst.items():
        level = max(0.0, min(1.0, ratio - 1.0))
        colour = (255, int(220 * (1.0 - level)), 0)
        fill(box, colour)
    write_png(png, width, height, pixels)
    print("congestion map: %d overflowed gcell edges, worst usage %.0f%% of capacity"
          % (len(cells), 100.0 * max(worst.values(), default=0.0)))


if __name__ == "__main__":
    main()
