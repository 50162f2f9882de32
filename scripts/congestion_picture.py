"""Congestion map of a level as a PNG: global-route overflow per gcell over the block outlines."""
import argparse
import re
import struct
import sys
import zlib


def read_def(path):
    units = 1000.0
    die = None
    blocks = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                break
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            match = pattern.match(line)
            if match:
                blocks.append((match.group(1), match.group(2), float(match.group(3)) / units,
                               float(match.group(4)) / units, match.group(5)))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, blocks


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_report(path):
    text = open(path).read()
    found = re.findall(r"violation type: (\w+) congestion.*?congestion:(\d+)\s*"
                       r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)
    if "violation type" in text and not found:
        sys.exit(f"{path}: no entry could be read")
    return [(kind, int(over), float(x0), float(y0), float(x1), float(y1)) for kind, over, x0, y0, x1, y1 in found]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    die, blocks = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    entries = read_report(args.report)
    die_w = die[2] - die[0]
    die_h = die[3] - die[1]
    width = args.width
    height = int(width * die_h / die_w + 0.5)
    scale = width / die_w
    pixels = bytearray([24, 24, 24] * width * height)

    def fill(x0, y0, x1, y1, colour, blend=False):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width, max(left + 1, int((x1 - die[0]) * scale + 0.5)))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height, max(top + 1, int((die[3] - y0) * scale + 0.5)))
        for row in range(top, bottom):
            for column in range(left, right):
                index = (row * width + column) * 3
                for channel in range(3):
                    if blend:
                        pixels[index + channel] = max(pixels[index + channel], colour[channel])
                    else:
                        pixels[index + channel] = colour[channel]

    def frame(x0, y0, x1, y1, colour):
        line = 1.5 / scale
        fill(x0, y0, x1, y0 + line, colour)
        fill(x0, y1 - line, x1, y1, colour)
        fill(x0, y0, x0 + line, y1, colour)
        fill(x1 - line, y0, x1, y1, colour)

    # block outlines
    for name, master, x, y, orient in blocks:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("W", "E", "FW", "FE", "R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        fill(x, y, x + w, y + h, (60, 60, 60))
        frame(x, y, x + w, y + h, (150, 150, 150))

    # overflow: vertical edges red, horizontal edges blue, brighter for more tracks over
    total = {"Vertical": 0, "Horizontal": 0}
    for kind, over, x0, y0, x1, y1 in entries:
        total[kind] = total.get(kind, 0) + over
        level = min(255, 90 + 40 * over)
        colour = (level, 40, 40) if kind == "Vertical" else (40, 90, level)
        fill(x0, y0, x1, y1, colour, blend=True)
    frame(die[0], die[1], die[2], die[3], (200, 200, 200))
    write_png(args.png, width, height, pixels)
    print(f"{args.png}: {len(entries)} gcell edges over, vertical {total['Vertical']} and horizontal "
          f"{total['Horizontal']} tracks")


if __name__ == "__main__":
    main()
