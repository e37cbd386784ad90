#!/usr/bin/env python3
"""Nets whose total capacitance grew between two SPEF files of the same design.

Reads the *D_NET totals of both files (names through each file's own name map) and lists the nets that
grew by more than --threshold pF, the largest growth first. Used to judge how much the repair rounds'
rerouting lengthens the nets they route again (runs/floorplan.rst). Fails if either file holds no net or
if the two files share none.
"""
import argparse
import sys


def totals(path):
    names = {}
    caps = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    index, name = line.split(None, 1)
                    names[index] = name.strip()
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    sys.exit(f"spef_growth: FAIL, unread line in {path}: {line.strip()}")
                name = names.get(words[1], words[1])
                caps[name.replace("\\", "")] = float(words[2])
    if not caps:
        sys.exit(f"spef_growth: FAIL, no *D_NET in {path}")
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threshold", type=float, default=0.05, help="pF")
    parser.add_argument("--show", type=int, default=10)
    arguments = parser.parse_args()
    before = totals(arguments.before)
    after = totals(arguments.after)
    common = sorted(set(before) & set(after))
    if not common:
        sys.exit("spef_growth: FAIL, the files share no net")
    grown = sorted(((after[n] - before[n], n) for n in common if after[n] - before[n] > arguments.threshold),
                   reverse=True)
    print(f"spef_growth: {len(common)} nets in both, {len(set(after) - set(before))} only in the second")
    print(f"spef_growth: {len(grown)} nets grew by more than {arguments.threshold * 1000:.0f} fF")
    for growth, name in grown[:arguments.show]:
        print(f"  {name}: {before[name]:.3f} to {after[name]:.3f} pF")
    print(f"FIGURE nets_grown {len(grown)}")


if __name__ == "__main__":
    main()
