#!/usr/bin/env python3
"""Write a copy of a SPEF file without the nets named in a list, its capacitances scaled for a corner.

Used by route_fix.tcl: the nets that a repair round moves before timing keep the placement estimate that
the session made for them, while every other net takes its extracted parasitics from the copy. Names are
compared with their escapes removed, since SPEF and the database escape different characters.

--cap-scale multiplies every capacitance (each net's total, its ground and its coupling capacitances) and
leaves resistances as they are. The kit's extraction rules are nominal, and sign-off times its slow corner
with maximum and its fast corner with minimum RC, about 11% from nominal (flow/barreleye_rc/parasitics.tcl
gives the factors' derivation).
"""
import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--exclude", help="file with one net name a line")
    parser.add_argument("--cap-scale", type=float, default=1.0, help="factor on every capacitance")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.cap_scale <= 0:
        sys.exit(f"spef_filter: capacitance factor {args.cap_scale} is not positive")

    wanted = set()
    if args.exclude:
        with open(args.exclude) as handle:
            wanted = {plain(line.strip()) for line in handle if line.strip()}
    index = {}
    removed = 0
    scaled = 0
    skipping = False
    in_map = False
    section = ""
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
                if args.cap_scale != 1.0:
                    if len(fields) != 3:
                        sys.exit(f"spef_filter: unreadable line: {line.strip()}")
                    line = f"*D_NET {fields[1]} {float(fields[2]) * args.cap_scale:.6g}\n"
                    scaled += 1
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if line.startswith("*"):
                word = line.split(maxsplit=1)[0]
                if word in ("*CONN", "*CAP", "*RES", "*END", "*D_NET"):
                    section = word
            elif section == "*CAP" and args.cap_scale != 1.0 and line.strip():
                # A capacitance line is an index, one or two nodes and the value
                fields = line.split()
                if len(fields) not in (3, 4):
                    sys.exit(f"spef_filter: unreadable capacitance line: {line.strip()}")
                fields[-1] = f"{float(fields[-1]) * args.cap_scale:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)
    if skipping:
        sys.exit("spef_filter: the file ends inside a net")
    if args.cap_scale != 1.0:
        print(f"spef_filter: capacitances of {scaled} nets scaled by {args.cap_scale}")
        if scaled == 0:
            sys.exit("spef_filter: no net to scale")
    missing = len(wanted) - removed
    print(f"spef_filter: {removed} of {len(wanted)} nets left out, {missing} not found in {args.spef}")
    if removed == 0 and wanted:
        sys.exit("spef_filter: no net of the list was found")


if __name__ == "__main__":
    main()
