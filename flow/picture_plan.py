# Floorplan picture of a placed DEF: macros, keep-out, strips and the bus stations' registers, drawn by KLayout
# klayout -zz -rd def=DEF -rd lefs="..." -rd pictures="OUT.png:WIDTH ..." -r picture_plan.py

import re

import klayout.db as db
import klayout.lay as lay

bank_name_pattern = re.compile(r"tile\D*(\d+)\D.*bank\D*(\d+)")
physical_only = re.compile(r"^(TAPCELL|FILLER|DECAP)")
register_master = re.compile(r"^(SDF|DFF)")

# Sizes in um. Text heights are capital heights, chosen so that labels stay legible at 760 pixels wide.
text_height = 5.0
tag_height = 4.0
swatch = 5.0
legend_pitch = 7.5
legend_columns = 4
hatch_pitch = 6.0

background = 0xFFFFFF
text_colour = 0x212121
die_colour = 0x757575
strip_colour = 0xF2E6BF
cell_colour = 0xCCCCCC
macro_colour = 0xB0BEC5
macro_edge = 0x546E7A
keepout_colour = 0x424242
region_edge = 0x757575

# Station groups by the place regions' names, with their colour and legend entry
stations = [
    ("launch", r"launch_registers", 0x1565C0, "LAUNCH REGISTERS"),
    ("ingress", r"ingress_station_\d+", 0x8E24AA, "INGRESS STATIONS"),
    ("egress", r"egress_station_\d+", 0xEF6C00, "EGRESS STATIONS"),
    ("request", r"request_station", 0x2E7D32, "REQUEST STATION"),
    ("handles", r"handle_registers", 0x00897B, "HANDLE REGISTERS"),
    ("lanes", r"tile0_lane_registers_\w+|lane_\d+_tile_\d+", 0xD81B60, "LANE REGISTERS"),
]


def um(value):
    return round(value * 1000)


def tint(colour, share):
    result = 0
    for shift in (16, 8, 0):
        value = (colour >> shift) & 0xFF
        result |= round(255 - (255 - value) * share) << shift
    return result


# Cell and site sizes
sizes = {}
for path in lefs.split():
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif words[:1] == ["SIZE"] and name is not None:
                sizes[name] = (um(float(words[1])), um(float(words[3])))
                name = None


# Statements of the DEF sections that the picture needs
def statements(path):
    section = None
    pending = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("UNITS", "DIEAREA", "ROW"):
                    yield words[0], words
                elif words[0] in ("COMPONENTS", "REGIONS", "BLOCKAGES", "GROUPS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            pending += words
            if pending[-1] == ";":
                yield section, pending
                pending = []


def box_of(words):
    values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
    return db.Box(*values[:4])


die = None
core = db.Box()
components = {}
regions = {}
groups = {}
keepout = None
for section, words in statements(globals()["def"]):
    if section == "UNITS" and words[3] != "1000":
        raise RuntimeError(f"picture: the DEF has {words[3]} units per um, 1000 expected")
    elif section == "DIEAREA":
        die = box_of(words)
    elif section == "ROW":
        site_width, site_height = sizes[words[2]]
        x, y, count = int(words[3]), int(words[4]), int(words[7])
        core += db.Box(x, y, x + count * site_width, y + site_height)
    elif section == "COMPONENTS":
        name, master = words[1], words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                components[name] = (master, orient, db.Box(x, y, x + width, y + height))
    elif section == "REGIONS":
        regions[words[1]] = box_of(words)
    elif section == "BLOCKAGES" and words[1:3] == ["LAYER", "M5"]:
        keepout = box_of(words)
    elif section == "GROUPS":
        groups[words[1]] = words[2:words.index("+")] if "+" in words else words[2:-1]

for what, found in (("die area", die), ("M5 keep-out", keepout), ("regions", regions), ("groups", groups)):
    if not found:
        raise RuntimeError(f"picture: no {what} in the DEF")

# Tile columns from the macros, found as the placement script finds them
macros = {}
columns = {}
for name, (master, orient, box) in components.items():
    match = bank_name_pattern.search(name.replace("\\", ""))
    if match and master.startswith("fakeram"):
        macros[name] = box
        tile = columns.setdefault(int(match.group(1)), {"west": db.Box(), "east": db.Box()})
        tile["west" if orient == "FN" else "east"] += box
# 16 full-width bank macros, or 32 halves
if len(macros) not in (16, 32) or sorted(columns) != [0, 1, 2, 3]:
    raise RuntimeError(f"picture: {len(macros)} bank macros in tiles {sorted(columns)}, 16 or 32 in tiles 0 to 3 expected")

strips = {
    "ingress": db.Box(core.left, core.bottom, columns[0]["west"].left, core.top),
    "south": db.Box(keepout.left, core.bottom, keepout.right, keepout.bottom),
    "north": db.Box(keepout.left, keepout.top, keepout.right, core.top),
    "egress": db.Box(columns[3]["east"].right, core.bottom, core.right, core.top),
}
for tile in range(4):
    strips[tile] = db.Box(columns[tile]["west"].right, core.bottom, columns[tile]["east"].left, core.top)

# Station registers from the place groups
# Repair puts its buffers into the group of the cell that it buffers. They are drawn as other cells.
highlighted = {}
station_regions = {}
for key, pattern, colour, label in stations:
    station_regions[key] = {name: box for name, box in regions.items() if re.fullmatch(pattern, name)}
    if not station_regions[key]:
        raise RuntimeError(f"picture: no place region matches {pattern}")
    for name in station_regions[key]:
        registers = [member for member in groups.get(name, []) if register_master.match(components[member][0])]
        if not registers:
            raise RuntimeError(f"picture: place group {name} holds no registers")
        highlighted.update(dict.fromkeys(registers, key))
    count = list(highlighted.values()).count(key)
    print(f"picture: {label.lower()}, {count} registers in {' '.join(sorted(station_regions[key]))}")

# Layers, drawn in the order they are made
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("plan")
layers = []


def layer(fill, frame=None, width=0):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((index, fill, fill if frame is None else frame, width))
    return top.shapes(index)


strip_shapes = layer(strip_colour)
region_shapes = {key: layer(tint(colour, 0.22), colour, 1) for key, _, colour, _ in stations}
plain_region_shapes = layer(tint(region_edge, 0.22), region_edge, 1)
cell_shapes = layer(cell_colour)
register_shapes = {key: layer(colour) for key, _, colour, _ in stations}
macro_shapes = layer(macro_colour, macro_edge, 1)
label_frame_shapes = layer(background, keepout_colour, 2)
hatch_shapes = layer(keepout_colour)
die_shapes = layer(die_colour)
label_shapes = layer(text_colour)


def hatch(box, hole=db.Box()):
    lines = db.Region()
    for offset in range(-box.height(), box.width(), um(hatch_pitch)):
        start = db.Point(box.left + offset, box.bottom)
        lines.insert(db.Path([start, start + db.Vector(box.height(), box.height())], um(0.5)).polygon())
    hatch_shapes.insert((lines & db.Region(box)) - db.Region(hole))


# Text from KLayout's stroke font, thickened a little, at a corner or centre point in database units
def text(string, x, y, height=text_height, rotate=False, centre=False):
    glyphs = db.TextGenerator.default_generator().text(string, layout.dbu, height / 0.7)
    glyphs = glyphs.sized(um(height * 0.012))
    extent = glyphs.bbox()
    glyphs.move(-db.Vector(extent.center() if centre else extent.p1))
    if rotate:
        glyphs.transform(db.Trans.R90)
    glyphs.move(db.Vector(round(x), round(y)))
    label_shapes.insert(glyphs)


# Floorplan
for box in strips.values():
    strip_shapes.insert(box)
for box in macros.values():
    macro_shapes.insert(box)
die_shapes.insert(db.Region(die.enlarged(um(0.3), um(0.3))) - db.Region(die))

# Cells, with each station's registers in its colour over its planned box
for key, boxes in station_regions.items():
    for box in boxes.values():
        region_shapes[key].insert(box)
for name, (master, orient, box) in components.items():
    if name in macros or physical_only.match(master):
        continue
    if name in highlighted:
        register_shapes[highlighted[name]].insert(box)
    else:
        cell_shapes.insert(box)

# Strip and keep-out labels
middle = keepout.center()
label_frame = db.Box(middle.x - um(26), middle.y - um(9), middle.x + um(26), middle.y + um(9))
label_frame_shapes.insert(label_frame)
hatch(keepout, label_frame)
text("MONITOR", middle.x, middle.y + um(3.5), centre=True)
text("KEEP-OUT", middle.x, middle.y - um(3.5), centre=True)
text("INGRESS STRIP", strips["ingress"].center().x + um(text_height / 2), core.bottom + um(6), rotate=True)
for tile in range(4):
    text(f"TILE {tile} CHANNEL", strips[tile].center().x + um(text_height / 2), core.bottom + um(6), rotate=True)
south = strips["south"]
text("SOUTH", south.left + um(4), south.center().y + um(1.5))
text("STRIP", south.left + um(4), south.center().y - um(text_height + 1.5))
north = strips["north"]
text("NORTH STRIP", north.left + um(4), north.center().y - um(text_height / 2))

# The egress strip's label goes between the boxes of lanes 1 and 2.
lane_bottoms = sorted(box.bottom for box in station_regions["egress"].values())
egress_middle = (lane_bottoms[1] + lane_bottoms[2]) / 2
text("EGRESS", strips["egress"].center().x, egress_middle + um(4), centre=True)
text("STRIP", strips["egress"].center().x, egress_middle - um(4), centre=True)

# Station tags
for name, box in station_regions["ingress"].items():
    text("G" + name.rsplit("_", 1)[1], box.right + um(0.8), box.center().y - um(tag_height / 2), height=tag_height)
for name, box in station_regions["egress"].items():
    text("L" + name.rsplit("_", 1)[1], box.center().x, box.top + um(4), height=tag_height, centre=True)
for box in station_regions["request"].values():
    text("REQ", box.center().x, box.bottom - um(4), height=tag_height, centre=True)

# Legend under the die
entries = [
    (macro_shapes, "SRAM MACROS"),
    (None, "MONITOR KEEP-OUT"),
    (strip_shapes, "STRIPS, CHANNELS"),
    (cell_shapes, "OTHER CELLS"),
] + [(register_shapes[key], label) for key, _, _, label in stations] + [(plain_region_shapes, "PLACE REGION")]
column_width = die.width() // legend_columns
for index, (shapes, label) in enumerate(entries):
    x = die.left + (index % legend_columns) * column_width
    y = die.bottom - um(3 + (index // legend_columns + 1) * legend_pitch)
    box = db.Box(x, y, x + um(swatch), y + um(swatch))
    if shapes is None:
        label_frame_shapes.insert(box)
        hatch(box)
    else:
        shapes.insert(box)
    text(label, box.right + um(2), y + um((swatch - text_height) / 2))

rows = (len(entries) + legend_columns - 1) // legend_columns
view_box = db.DBox(die.left / 1000 - 2, die.bottom / 1000 - 4 - rows * legend_pitch - 1,
                   die.right / 1000 + 2, die.top / 1000 + 2)

# Pictures, each drawn at its own width rather than scaled, so that thin lines and text stay sharp
view = lay.LayoutView()
view.set_config("background-color", f"#{background:06x}")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, fill, frame, width in layers:
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

for picture in pictures.split():
    path, width = picture.rsplit(":", 1)
    width = int(width)
    height = round(width * view_box.height() / view_box.width())
    view.save_image_with_options(path, width, height, 0, 3, 0, view_box, False)
    print(f"picture: {path}, {width} x {height} pixels")
