# barreleye_rc GDS stream

import os
import re
import sys
import time
from collections import Counter

try:
    import pya as db
except ImportError:
    import klayout.db as db

design = "barreleye_rc"
start = time.time()


def fail(message):
    print(f"gds: FAIL {message}")
    sys.exit(1)


def progress(message):
    print(f"gds: {message} ({time.time() - start:.0f} s)", flush=True)


# Read arguments
# Under klayout they come as -rd def=... -rd out=..., under Python as def=... out=... on the command line.
arguments = {name: globals()[name] for name in ("def", "out") if name in globals()}
for argument in sys.argv[1:]:
    name, equals, value = argument.partition("=")
    if equals:
        arguments[name] = value
if "def" not in arguments or "out" not in arguments:
    fail("usage: klayout -zz -rd def=DEF -rd out=GDS -r flow/barreleye_rc/gds.py")
def_file = os.path.abspath(arguments["def"])
out_file = os.path.abspath(arguments["out"])
if not os.path.isfile(def_file):
    fail(f"{def_file} not found")

# Kit views
kit = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2")
layer_map = f"{kit}/libs.tech/klayout/tech/sg13g2.map"
cell_dir = f"{kit}/libs.ref/sg13g2_stdcell"
sram_dir = f"{kit}/libs.ref/sg13g2_sram"

# Count components and routed vias in the DEF
# The counts are compared with the stream afterwards, so that a via that the reader could not resolve
# (it only warns) fails the run.
masters = Counter()
vias = Counter()
routed_layers = set()
via_pattern = re.compile(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s;()]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
wire_pattern = re.compile(r"(?:ROUTED|FIXED|COVER|SHIELD|NEW)\s+(\S+)[^()]*\([^)]*\)\s*\(")
section = None
with open(def_file) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            masters[words[2]] += 1
        elif section in ("NETS", "SPECIALNETS") and "(" in line:
            routed_layers.update(wire_pattern.findall(line))
            for name, columns, rows in via_pattern.findall(line):
                if name not in ("NEW", "MASK", "RECT", "VIRTUAL", "POLYGON"):
                    vias[name] += int(columns or 1) * int(rows or 1)
progress(f"DEF has {sum(masters.values())} components of {len(masters)} masters and {sum(vias.values())} routed vias")

# Find the views of each master
lef_files = [f"{cell_dir}/lef/sg13g2_tech.lef", f"{cell_dir}/lef/sg13g2_stdcell.lef"]
gds_files = [f"{cell_dir}/gds/sg13g2_stdcell.gds"]
for master in sorted(masters):
    if master.startswith("RM_IHPSG13_"):
        lef_files.append(f"{sram_dir}/lef/{master}.lef")
        gds_files.append(f"{sram_dir}/gds/{master}.gds")
for path in [layer_map] + lef_files + gds_files:
    if not os.path.isfile(path):
        fail(f"{path} not found")

# Read the DEF
# LEF files are given by absolute path and nothing is read from the DEF's folder, so the signal vias of the
# technology LEF are found wherever the DEF lies. Macros become empty placeholders that the GDS fills.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_blockages = False
layout = db.Layout()
layout.read(def_file, options)
if not layout.has_cell(design):
    fail(f"the DEF holds no cell {design}")
top = layout.cell(design)
progress(f"read {def_file}")

# Merge the cell and macro layouts
# Each SRAM's GDS carries its own copy of the shared bit-cell and periphery cells, so later copies are renamed
# rather than added into the first one.
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
for path in gds_files:
    layout.read(path, gds_options)
    progress(f"merged {os.path.basename(path)}")

# Keep only the design's tree
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells are {tops}, expected {design} alone")

# Check every master has a layout
placed = Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.size()
missing = [master for master in sorted(masters) if not layout.has_cell(master) or layout.cell(master).is_empty()]
if missing:
    fail(f"no GDS cell for {len(missing)} masters: {' '.join(missing)}")
for master in masters:
    layout.cell(master).ghost_cell = False

# Report cells that are empty in the kit's own GDS
empty = sorted({re.sub(r"\$\d+$", "", cell.name) for cell in layout.each_cell() if cell.is_empty()})
if empty:
    print(f"gds: note: {len(empty)} cells are empty in the kit's GDS itself: {' '.join(empty)}")

# Compare instances and vias with the DEF
wrong = [f"{master} {count} in DEF, {placed[master]} in GDS" for master, count in sorted(masters.items()) if placed[master] != count]
for name, count in sorted(vias.items()):
    cell = f"VIA_{name}"
    if placed[cell] != count:
        wrong.append(f"via {name} {count} in DEF, {placed[cell]} in GDS")
    elif layout.cell(cell).is_empty():
        wrong.append(f"via {name} has no shapes")
if wrong:
    fail("the stream differs from the DEF: " + "; ".join(wrong))

# Count metal and labels in the top cell
# Vias live in their own cells, wires and pins in the top cell.
shapes = Counter()
labels = Counter()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer < 0 and not top.bbox_per_layer(index).empty():
        fail(f"shapes on layer {info.name} which has no GDS number")
    for shape in top.shapes(index).each():
        key = f"{info.layer}/{info.datatype}"
        if shape.is_text():
            labels[key] += 1
        else:
            shapes[key] += 1
print("gds: top-cell shapes by layer " + " ".join(f"{key}:{count}" for key, count in sorted(shapes.items())))
print("gds: labels by layer " + " ".join(f"{key}:{count}" for key, count in sorted(labels.items())))

# Check every routed layer carries metal
layer_numbers = {}
with open(layer_map) as lines:
    for line in lines:
        words = line.split()
        if len(words) == 4 and "NET" in words[1].split(","):
            layer_numbers[words[0]] = f"{words[2]}/{words[3]}"
bare = [name for name in sorted(routed_layers) if name in layer_numbers and shapes[layer_numbers[name]] == 0]
if bare:
    fail(f"no shapes on routed layers {' '.join(bare)}")

# Check every port has a label
port_count = 0
with open(def_file) as lines:
    for line in lines:
        if line.startswith("PINS "):
            port_count = int(line.split()[1])
            break
port_names = set()
for index in layout.layer_indexes():
    for shape in top.shapes(index).each():
        if shape.is_text():
            port_names.add(shape.text_string)
if len(port_names) != port_count:
    fail(f"{port_count} ports in the DEF but {len(port_names)} distinct labels")
progress(f"{sum(placed[master] for master in masters)} instances, {sum(vias.values())} vias and {port_count} port labels match the DEF")

# Write the stream
# Timestamps are left out, so that the same DEF gives the same file.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
partial = out_file + ".partial"
layout.write(partial, save)
progress(f"wrote {os.path.getsize(partial) / 1e6:.1f} MB")

# Read it back
check = db.Layout()
check.read(partial)
if [cell.name for cell in check.top_cells()] != [design]:
    fail(f"{partial} has top cells {[cell.name for cell in check.top_cells()]}")
reread = Counter()
for instance in check.cell(design).each_inst():
    reread[instance.cell.name] += instance.size()
if any(reread[master] != count for master, count in masters.items()) or any(check.cell(master).is_empty() for master in masters):
    fail(f"{partial} read back differs from the DEF")
os.replace(partial, out_file)
progress(f"PASS {out_file}")
