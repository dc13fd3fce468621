#!/usr/bin/env python3
# python3 scripts/ir_map.py build/signoff/full/ir doc/images/ajaccio_bg_ir.png
# static drop of every cell from sign-off's ir/NET.voltage.csv, one panel a net, north up: white
# where no cell is, blue at no drop to red at the worst drop of all nets
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

GROUND_NETS = ("VSS",)
BACKGROUND = (235, 235, 235)
GAP = 6


def drops(path, supply):
    nominal = 0.0 if path.name.split(".")[0] in GROUND_NETS else supply
    found = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            found.append((float(row["X location"]), float(row["Y location"]), abs(float(row["Voltage"]) - nominal)))
    if not found:
        raise ValueError(f"{path} holds no cell voltage")
    return found


def colour(share):
    share = min(max(share, 0.0), 1.0)
    if share < 0.5:
        return (0, int(510 * share), int(255 * (1 - 2 * share)))
    return (int(510 * (share - 0.5)), int(255 * (2 - 2 * share)), 0)


def png(width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    parts = [b"\x89PNG\r\n\x1a\n"]
    for kind, data in ((b"IHDR", header), (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
        parts += [struct.pack(">I", len(data)), kind, data, struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)]
    return b"".join(parts)


def main():
    parser = argparse.ArgumentParser(description="picture of the static drop per cell")
    parser.add_argument("folder", type=Path, help="sign-off ir/ folder")
    parser.add_argument("png", type=Path)
    parser.add_argument("--supply", type=float, default=0.70, help="VDD at the power corner (V)")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--bin", type=float, default=1.0, help="square over which the worst drop is shown (um)")
    args = parser.parse_args()

    files = sorted(args.folder.glob("*.voltage.csv"))
    if not files:
        print(f"ir_map: FAIL no *.voltage.csv in {args.folder}")
        return 1
    try:
        nets = {path.name.split(".")[0]: drops(path, args.supply) for path in files}
    except (ValueError, KeyError) as error:
        print(f"ir_map: FAIL {error}")
        return 1

    points = [point for found in nets.values() for point in found]
    low_x, high_x = min(x for x, _, _ in points), max(x for x, _, _ in points)
    low_y, high_y = min(y for _, y, _ in points), max(y for _, y, _ in points)
    worst = max(drop for _, _, drop in points) or 1.0
    scale = (args.width - 1) / (high_x - low_x or 1.0)
    panel = int((high_y - low_y) * scale) + 1

    rows = []
    for name, found in nets.items():
        bins = {}
        for x, y, drop in found:
            key = (int((high_y - y) / args.bin), int((x - low_x) / args.bin))
            bins[key] = max(bins.get(key, 0.0), drop)
        for row in range(panel):
            keys = [(int(row / scale / args.bin), int(column / scale / args.bin)) for column in range(args.width)]
            rows.append([colour(bins[key] / worst) if key in bins else BACKGROUND for key in keys])
        rows += [[(255, 255, 255)] * args.width for _ in range(GAP)]
        print(f"ir_map: {name} worst {1000 * max(drop for _, _, drop in found):.2f} mV over {len(found)} cells")
    args.png.write_bytes(png(args.width, len(rows), rows))
    print(f"ir_map: wrote {args.png}, panels from the top: {', '.join(nets)}, red at {1000 * worst:.2f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
