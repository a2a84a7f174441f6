# GDS of the routed block: the DEF's wiring with the kit's cell layouts, read and written by KLayout
# klayout -zz -rd tech=LYT -rd lefs="..." -rd cells="..." -rd def=DEF -rd empty=REGEX -rd gds=OUT -r gds_merge.py

import re
import sys

import klayout.db as db

# Cell layouts
cell_layouts = []
for path in cells.split():
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)
known = {cell.name for layout in cell_layouts for cell in layout.each_cell()}

# Layer map and reader settings from the platform's technology, with the LEF files given by path. The platform
# names its LEF files relative to the DEF's folder, where they are not, and the vias would then be lost.
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_layouts = cell_layouts
config.read_lef_with_def = False

top = db.Layout()
top.read(globals()["def"], options)
top_cell = top.top_cell()

# Every instance needs a layout, but for the macros that have none, which stay empty as black boxes. The reader
# makes a cell of each via too, named VIA_ and the via's own name.
missing = []
for cell in top.each_cell():
    if cell.cell_index() == top_cell.cell_index() or cell.name in known or cell.name.startswith("VIA_"):
        continue
    if re.fullmatch(empty, cell.name):
        cell.clear()
    else:
        missing.append(cell.name)
if missing:
    print(f"gds_merge: no layout for {len(missing)} cells, first {missing[0]}")
    sys.exit(1)

# Block pins
# Each pin shape is copied from the pin datatype to the drawn metal, so a wire of the level above meets drawn metal.
# The pairs come from the platform's layer map, as in "M4.PIN : 40/251" and "M4 : 40/0".
targets = {}
for line in config.layer_map.to_string().splitlines():
    match = re.fullmatch(r"\s*(M\d+)(\.PIN)?\s*:\s*(\d+)/(\d+)\s*", line)
    if match:
        targets.setdefault(match.group(1), {})["pin" if match.group(2) else "drawn"] = (int(match.group(3)), int(match.group(4)))
pin_layers = 0
for metal, pair in sorted(targets.items()):
    if "pin" not in pair or "drawn" not in pair:
        continue
    pin_index = top.find_layer(*pair["pin"])
    if pin_index is None:
        continue
    top_cell.shapes(top.layer(*pair["drawn"])).insert(top_cell.shapes(pin_index))
    pin_layers += 1

# Dates
# GDS holds a write time in every library and structure header. We write zeros there, so the file's hash follows
# its content alone and two builds of one layout can be compared byte for byte.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
top.write(gds, save)
print(f"gds_merge: {top_cell.name}, {top.cells()} cells, pins copied on {pin_layers} layers, wrote {gds}")
