# TopMetal2 check

import argparse
import os
import re
import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db


def verdict(passed, message):
    print(f"check_topmetal2: {message}")
    print(f"check_topmetal2: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


parser = argparse.ArgumentParser(description="Fail if a GDS holds any TopMetal2 shape")
parser.add_argument("gds", nargs="?", default="build/barreleye_rc/6_final.gds")
parser.add_argument("--top", help="top cell, by default the only one")
arguments = parser.parse_args()

try:
    # Take the layer numbers from the kit's layer map
    # The stream map gives the GDS layer of TopMetal2, and the display properties name each of its purposes.
    # TopVia2 counts too, since its only use is to reach TopMetal2.
    tech = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2/libs.tech/klayout/tech")
    layer_numbers = {}
    with open(f"{tech}/sg13g2.map") as lines:
        for line in lines:
            words = line.split()
            if len(words) == 4 and words[0] in ("TopMetal2", "TopVia2") and words[2].isdigit():
                layer_numbers.setdefault(words[0], set()).add(int(words[2]))
    if set(layer_numbers) != {"TopMetal2", "TopVia2"}:
        verdict(False, f"{tech}/sg13g2.map gives no layer for TopMetal2 or TopVia2")
    purposes = {}
    with open(f"{tech}/sg13g2.lyp") as text:
        for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)</source>", text.read()):
            purposes[(int(layer), int(datatype))] = name
    watched = {number for numbers in layer_numbers.values() for number in numbers}
    print("check_topmetal2: layers " + ", ".join(f"{name} {'/'.join(map(str, sorted(numbers)))}" for name, numbers in sorted(layer_numbers.items())))

    # Read the stream
    if not os.path.isfile(arguments.gds):
        verdict(False, f"{arguments.gds} not found")
    layout = db.Layout()
    layout.read(arguments.gds)
    print(f"check_topmetal2: read {arguments.gds}")

    # Find the top cell
    if arguments.top:
        if not layout.has_cell(arguments.top):
            verdict(False, f"no cell {arguments.top} in {arguments.gds}")
        top = layout.cell(arguments.top)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            verdict(False, f"{len(tops)} top cells in {arguments.gds}: {' '.join(cell.name for cell in tops)}; name one with --top")
        top = tops[0]

    # Count flattened shapes by layer and datatype
    counts = {}
    examples = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in watched:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            counts[key] = counts.get(key, 0) + 1
            if len(examples) < 5:
                box = shape.bbox().transformed(shapes.trans())
                examples.append(f"{key[0]}/{key[1]} at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) "
                                f"to ({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f}) um in {shapes.cell().name}")
            shapes.next()

    # Report every purpose of the watched layers
    keys = sorted(set(counts) | {key for key in purposes if key[0] in watched})
    for key in keys:
        print(f"check_topmetal2: {key[0]}/{key[1]:<3} {purposes.get(key, 'unnamed'):22} {counts.get(key, 0)} shapes")
    for example in examples:
        print(f"check_topmetal2: shape {example}")
    total = sum(counts.values())
    verdict(total == 0, f"{total} shapes on TopMetal2 and TopVia2 in {top.name}, flattened")
except SystemExit:
    raise
except Exception as error:
    verdict(False, f"could not run: {error}")
