#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# congestion_map.py  Map of global-route demand per routing layer
# ---------------------------------------------------------------------------
# python3 scripts/congestion_map.py GUIDES PNG [--before GUIDES] [--bin UM]
#
# Reads route guides (write_guides), adds each guide's length along its
# layer's preferred direction to bins of BIN um (default 5.4), and divides
# by the bin's track length less the flow's global-route adjustment. The PNG
# has one panel per layer, M2 to M7 from the left: black for no demand, red
# up to the capacity, white above it. With --before, red and blue mark the
# bins that gained or lost demand against the earlier guides. Macros, straps
# and the notch are not subtracted, so the ratio is a relative figure and
# not the router's overflow. Stops with an error on a line it cannot read.
import argparse
import re
import struct
import sys
import zlib

# Track pitch (um), preferred direction and grt_setup.tcl's adjustment
LAYERS = {
    "M2": (0.039, "h", 0.30),
    "M3": (0.036, "v", 0.10),
    "M4": (0.048, "h", 0.10),
    "M5": (0.048, "v", 0.05),
    "M6": (0.064, "h", 0.05),
    "M7": (0.064, "v", 0.05),
}
RECT = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")


def read(path, size, columns, rows, dbu):
    demand = {layer: [[0.0] * columns for _ in range(rows)] for layer in LAYERS}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text in ("(", ")"):
                continue
            match = RECT.match(text)
            if not match:
                if " " in text:
                    sys.exit(f"congestion_map: {path}:{number}: unread line: {text}")
                continue
            layer = match.group(5)
            if layer not in LAYERS:
                continue
            x0, y0, x1, y1 = (int(v) / dbu for v in match.groups()[:4])
            _, direction, _ = LAYERS[layer]
            if direction == "h":
                low, high, across = x0, x1, (y0 + y1) / 2
            else:
                low, high, across = y0, y1, (x0 + x1) / 2
            fixed = int(across // size)
            for step in range(int(low // size), int(high // size) + 1):
                length = min(high, (step + 1) * size) - max(low, step * size)
                if length <= 0:
                    continue
                column, row = (step, fixed) if direction == "h" else (fixed, step)
                if 0 <= column < columns and 0 <= row < rows:
                    demand[layer][row][column] += length
    return demand


def png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("png")
    parser.add_argument("--before")
    parser.add_argument("--bin", type=float, default=5.4)
    parser.add_argument("--die", type=float, nargs=2, default=(346.41, 289.44))
    parser.add_argument("--dbu", type=float, default=1000.0)
    parser.add_argument("--scale", type=int, default=3, help="pixels per bin")
    args = parser.parse_args()

    columns = int(args.die[0] // args.bin) + 1
    rows = int(args.die[1] // args.bin) + 1
    after = read(args.guides, args.bin, columns, rows, args.dbu)
    before = read(args.before, args.bin, columns, rows, args.dbu) if args.before else None

    panels = []
    hottest = []
    for layer, (pitch, _, adjustment) in LAYERS.items():
        capacity = args.bin / pitch * args.bin * (1.0 - adjustment)
        ratio = [[value / capacity for value in row] for row in after[layer]]
        cells = [value for row in ratio for value in row]
        print(f"{layer}: mean {sum(cells) / len(cells):.3f}, bins above 0.9 {sum(v > 0.9 for v in cells)}, "
              f"above 1 {sum(v > 1.0 for v in cells)}")
        panel = []
        for row in reversed(range(rows)):
            line = []
            for column in range(columns):
                value = ratio[row][column]
                hottest.append((value, layer, column, row))
                if before is not None:
                    change = value - before[layer][row][column] / capacity
                    colour = [min(255, int(max(change, 0) * 1020)), 0, min(255, int(max(-change, 0) * 1020))]
                elif value > 1.0:
                    colour = [255, 255, 255]
                else:
                    colour = [int(255 * value), 0, 0]
                line.extend(colour * args.scale)
            for _ in range(args.scale):
                panel.append(line)
        panels.append(panel)

    gap = [128, 128, 128] * 2
    pixels = [sum((panel[y] + gap for panel in panels[:-1]), []) + panels[-1][y] for y in range(rows * args.scale)]
    png(args.png, pixels, len(pixels[0]) // 3, len(pixels))

    hottest.sort(reverse=True)
    for value, layer, column, row in hottest[:10]:
        print(f"  {layer} bin x {column * args.bin:6.1f} y {row * args.bin:6.1f} um: {value:.2f}")


if __name__ == "__main__":
    main()
