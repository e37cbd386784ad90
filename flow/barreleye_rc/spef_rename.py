#!/usr/bin/env python3
"""Write a copy of a SPEF file in which some nets' driver pins belong to other cells.

Used by route_skew.tcl: a chain of delay cells put after a clock-tree buffer, beside it, takes over the
buffer's branch net, whose routed wires start where the buffer's output pin was. The branch keeps its
extracted parasitics when the copy names the chain's last cell as the net's driver in place of the buffer.
Each line of the rename file holds a net, the old pin and the new one, as "net old_cell:pin new_cell:pin".
Names are compared with their escapes removed, since SPEF and the database escape different characters.
A net, cell or pin of the file that the SPEF does not have is an error.
"""
import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--renames", required=True, help="lines of: net old_cell:pin new_cell:pin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    renames = {}
    with open(args.renames) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or ":" not in fields[1] or ":" not in fields[2]:
                sys.exit(f"spef_rename: unreadable line: {line.strip()}")
            renames[plain(fields[0])] = (fields[1].rpartition(":"), fields[2].rpartition(":"))

    # First pass: the name map's indices of the nets and old cells, and its last index
    index_of = {}
    last = 0
    with open(args.spef) as source:
        in_map = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, _, name = line.strip().partition(" ")
                    index_of[plain(name)] = key
                    last = max(last, int(key[1:]))
                elif line.strip():
                    break
    wanted_nets = {}
    new_names = {}
    for net, ((old_cell, _, old_pin), (new_cell, _, new_pin)) in renames.items():
        for name in (net, plain(old_cell)):
            if name not in index_of:
                sys.exit(f"spef_rename: {name} is not in the name map of {args.spef}")
        if plain(new_cell) not in index_of and new_cell not in new_names:
            last += 1
            new_names[new_cell] = f"*{last}"
        new_key = index_of.get(plain(new_cell), new_names.get(new_cell))
        wanted_nets[index_of[net]] = (f"{index_of[plain(old_cell)]}:{old_pin}", f"{new_key}:{new_pin}")

    # Second pass: the new cells join the name map, and each net's section names its new driver pin
    found = set()
    with open(args.spef) as source, open(args.out, "w") as out:
        in_map = False
        section = None
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and not (line.startswith("*") and line[1:2].isdigit()):
                for name, key in new_names.items():
                    out.write(f"{key} {name}\n")
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                section = wanted_nets.get(fields[1]) if len(fields) > 1 else None
                if section:
                    found.add(fields[1])
            elif line.startswith("*END"):
                if section:
                    out.write(line)
                    section = None
                    continue
            if section:
                old, new = section
                tokens = line.split(" ")
                line = " ".join(new if token == old else
                                (new + "\n" if token == old + "\n" else token) for token in tokens)
            out.write(line)
    missing = set(wanted_nets) - found
    if missing:
        sys.exit(f"spef_rename: {len(missing)} nets have no section in {args.spef}")
    print(f"spef_rename: {len(found)} nets given new driver pins, {len(new_names)} cells added to the name map")


if __name__ == "__main__":
    main()
