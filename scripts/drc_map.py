#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drc_map.py  Map of the detailed router's violations
# ---------------------------------------------------------------------------
# python3 scripts/drc_map.py REPORT PNG [--bin UM] [--die W H]
#
# Reads the router's violation report (detailed_route -output_drc), counts
# the violations whose box centre falls in each bin of BIN um (default 5),
# writes a PNG with white for none and dark red for the densest bin, and
# prints the totals per layer and the ten densest bins. Uses only the
# standard library. Stops with an error on a line it cannot read.
import argparse
import collections
import re
import struct
import sys
import zlib

BOX = re.compile(r"^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)\s*$")


def read(path):
    points = []
    kinds = collections.Counter()
    layers = collections.Counter()
    kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.lstrip().startswith("srcs:") or not line.strip():
                continue
            else:
                match = BOX.match(line)
                if not match or kind is None:
                    sys.exit(f"drc_map: {path}:{number}: unread line: {line.rstrip()}")
                x0, y0, x1, y1 = (float(v) for v in match.groups()[:4])
                points.append(((x0 + x1) / 2, (y0 + y1) / 2))
                kinds[kind] += 1
                layers[match.group(5)] += 1
                kind = None
    if not points:
        sys.exit(f"drc_map: {path}: no violations read")
    return points, kinds, layers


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
    parser.add_argument("report")
    parser.add_argument("png")
    parser.add_argument("--bin", type=float, default=5.0)
    parser.add_argument("--die", type=float, nargs=2, default=(346.41, 289.44))
    parser.add_argument("--scale", type=int, default=4, help="pixels per bin")
    args = parser.parse_args()

    points, kinds, layers = read(args.report)
    columns = int(args.die[0] // args.bin) + 1
    rows = int(args.die[1] // args.bin) + 1
    counts = [[0] * columns for _ in range(rows)]
    for x, y in points:
        column = min(max(int(x // args.bin), 0), columns - 1)
        row = min(max(int(y // args.bin), 0), rows - 1)
        counts[row][column] += 1
    peak = max(max(row) for row in counts)

    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            level = counts[row][column] / peak
            # white -> red -> dark red
            red = 255 if level < 0.5 else int(255 - 120 * (level - 0.5) * 2)
            green = blue = int(255 * (1 - min(level * 2, 1.0)))
            line.extend([red, green, blue] * args.scale)
        for _ in range(args.scale):
            pixels.append(line)
    png(args.png, pixels, columns * args.scale, rows * args.scale)

    print(f"violations: {len(points)}, densest {args.bin:g} um bin: {peak}")
    print("by type: " + ", ".join(f"{k} {v}" for k, v in kinds.most_common()))
    print("by layer: " + ", ".join(f"{k} {v}" for k, v in sorted(layers.items())))
    ranked = sorted(((counts[r][c], r, c) for r in range(rows) for c in range(columns)), reverse=True)[:10]
    for count, row, column in ranked:
        print(f"  bin x {column * args.bin:7.1f} y {row * args.bin:7.1f} um: {count}")


if __name__ == "__main__":
    main()
