#!/usr/bin/env python3
# Heat map picture from an OpenROAD heat map dump

import argparse
import csv
import struct
import sys
import zlib


def read_grid(path):
    tiles = []
    with open(path) as dump:
        for row in csv.DictReader(dump):
            tiles.append((float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]),
                          float(row["value (%)"])))
    if not tiles:
        sys.exit(f"heatmap_png: no tiles in {path}")
    return tiles


def colour(value, top):
    # Map 0 to dark blue, half of the top to green and the top or more to red
    share = max(0.0, min(1.0, value / top))
    if share < 0.5:
        mix = share / 0.5
        return (0, int(60 + 160 * mix), int(140 * (1 - mix)))
    mix = (share - 0.5) / 0.5
    return (int(255 * mix), int(220 * (1 - mix)), 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("png")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--top", type=float, default=100.0, help="value shown in full red")
    parser.add_argument("--pixels", type=int, default=600, help="picture height")
    args = parser.parse_args()

    tiles = read_grid(args.dump)
    scale = args.pixels / args.height
    width = int(args.width * scale)
    height = args.pixels
    pixels = bytearray([40, 40, 40] * width * height)

    # Paint each tile, with y upwards
    for x0, y0, x1, y1, value in tiles:
        red, green, blue = colour(value, args.top)
        for y in range(int(y0 * scale), min(height, int(y1 * scale))):
            row = height - 1 - y
            for x in range(int(x0 * scale), min(width, int(x1 * scale))):
                index = (row * width + x) * 3
                pixels[index:index + 3] = bytes((red, green, blue))

    write_png(args.png, width, height, pixels)
    values = sorted(tile[4] for tile in tiles)
    print(f"heatmap_png: {len(tiles)} tiles, median {values[len(values) // 2]:.1f}%, "
          f"max {values[-1]:.1f}%, wrote {args.png}")


if __name__ == "__main__":
    main()
