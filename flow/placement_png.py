#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# placement_png.py  draw a placed design as a small PNG
# ----------------------------------------------------------------------------
"""Usage: placement_png.py ROUTED.json OUT.png [--legend OUT.txt]

Reads the NEXTPNR_BEL attribute of every cell in a nextpnr --write JSON and
colours each tile by the unit that owns most of its cells. Units are named by
the instance path below the top level.
"""
import argparse
import collections
import json
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0),
    (170, 255, 195), (128, 128, 0), (255, 215, 180), (0, 0, 128), (128, 128, 128),
]
SCALE = 4


def unit_of(name, depth):
    parts = [part for part in re.split(r"[.]", name.replace("\\", "")) if part]
    parts = [re.sub(r"\[\d+\]$", "", part) for part in parts[:-1]]
    return ".".join(parts[:depth]) if parts else "top"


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
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("png")
    parser.add_argument("--legend")
    parser.add_argument("--depth", type=int, default=2)
    args = parser.parse_args()

    with open(args.routed) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if not modules:
        sys.exit("placement_png: no modules in the routed JSON")
    top = next(iter(modules.values()))
    tiles = collections.defaultdict(collections.Counter)
    for name, cell in top.get("cells", {}).items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            tiles[(int(match.group(1)), int(match.group(2)))][unit_of(name, args.depth)] += 1
    if not tiles:
        sys.exit("placement_png: no placed cells found")

    totals = collections.Counter()
    for counter in tiles.values():
        totals.update(counter)
    colour = {unit: PALETTE[index % len(PALETTE)] for index, (unit, _) in enumerate(totals.most_common())}
    width = (max(x for x, _ in tiles) + 2) * SCALE
    height = (max(y for _, y in tiles) + 2) * SCALE
    pixels = bytearray([16] * (width * height * 3))
    for (x, y), counter in tiles.items():
        red, green, blue = colour[counter.most_common(1)[0][0]]
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes((red, green, blue))
    write_png(args.png, width, height, pixels)
    if args.legend:
        with open(args.legend, "w") as handle:
            for unit, count in totals.most_common():
                handle.write(f"{unit:<50} {count:7d}  rgb{colour[unit]}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
