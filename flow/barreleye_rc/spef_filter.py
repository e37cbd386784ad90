#!/usr/bin/env python3
"""Write a copy of a SPEF file without the nets named in a list.

Used by route_fix.tcl: the nets that a repair round moves before timing keep the placement estimate that
the session made for them, while every other net takes its extracted parasitics from the copy. Names are
compared with their escapes removed, since SPEF and the database escape different characters.
"""
import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--exclude", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.exclude) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    index = {}
    removed = 0
    skipping = False
    in_map = False
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                key, _, name = line.strip().partition(" ")
                if plain(name) in wanted:
                    index[key] = name
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 2:
                    sys.exit(f"spef_filter: unreadable line: {line.strip()}")
                if fields[1] in index or plain(fields[1]) in wanted:
                    skipping = True
                    removed += 1
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            out.write(line)
    if skipping:
        sys.exit("spef_filter: the file ends inside a net")
    missing = len(wanted) - removed
    print(f"spef_filter: {removed} of {len(wanted)} nets left out, {missing} not found in {args.spef}")
    if removed == 0 and wanted:
        sys.exit("spef_filter: no net of the list was found")


if __name__ == "__main__":
    main()
