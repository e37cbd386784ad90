#!/usr/bin/env python3
# Global route overflow as a heat map table

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="congestion report of global_route")
    parser.add_argument("csv", help="table in the heat map dump format")
    parser.add_argument("--tile", type=float, default=28.8, help="tile size in um")
    args = parser.parse_args()

    # Read every congested cell of the grid
    pattern = re.compile(r"overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(args.report) as report:
        text = report.read()
    found = pattern.findall(text)
    if "violation type" in text and not found:
        sys.exit("congestion_csv: the report has entries but none could be read")

    # Sum the overflow by tile, horizontal and vertical together
    tiles = collections.Counter()
    for overflow, x0, y0, x1, y1 in found:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        tiles[(int(x // args.tile), int(y // args.tile))] += int(overflow)
    if not tiles:
        tiles[(0, 0)] = 0
    with open(args.csv, "w") as table:
        table.write("x0,y0,x1,y1,value (%)\n")
        for (column, row), overflow in sorted(tiles.items()):
            table.write(f"{column * args.tile},{row * args.tile},{(column + 1) * args.tile},"
                        f"{(row + 1) * args.tile},{overflow}\n")
    print(f"congestion_csv: {len(found)} congested cells, total overflow {sum(tiles.values())}, "
          f"{len(tiles)} tiles in {args.csv}")


if __name__ == "__main__":
    main()
