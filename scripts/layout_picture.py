# ------------------------------------------------------------------
# layout_picture.py
# Floorplan picture of a level from its GDS
# ------------------------------------------------------------------

import math
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dirs = [os.path.join(platform, "lef"), "views"]
def_file = globals().get("def_file", "")
pixels = int(globals().get("pixels", "500000"))

metal_layers = {1: 19, 2: 20, 3: 30, 4: 40, 5: 50, 6: 60, 7: 70, 8: 80, 9: 90}
via_layers = {1: 21, 2: 25, 3: 35, 4: 45, 5: 55, 6: 65, 7: 75, 8: 85}
pin_purpose = 251
label_purpose = 2
die_layer = (235, 0)
supply_nets = ["VDD", "VSS"]
standard_cell = re.compile(r"_ASAP7_75t_")
filler_cell = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    print(f"picture: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu

die_index = layout.find_layer(*die_layer)
if die_index is None or top.shapes(die_index).is_empty():
    fail(f"no die area on {die_layer[0]}/{die_layer[1]}")
die = pya.Region(top.shapes(die_index)).bbox()

# Database units per pixel for a fixed pixel count of the die
scale = math.sqrt(die.width() * die.height() / pixels)

# ==================================================================
# Macros, blocks and standard cells
# ==================================================================
# The SRAMs and the sensor are empty cells in the GDS, so their
# outlines come from the SIZE of their LEF abstracts.
macro_sizes = {}
for cell in layout.each_cell():
    if not cell.is_empty() or cell.cell_index() == top.cell_index():
        continue
    for directory in lef_dirs:
        path = os.path.join(directory, f"{cell.name}.lef")
        if os.path.exists(path):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read())
            macro_sizes[cell.cell_index()] = pya.Box(0, 0, round(float(size.group(1)) / dbu),
                                                    round(float(size.group(2)) / dbu))
            break
    else:
        fail(f"no LEF for the empty cell {cell.name}")


def is_block(cell):
    return (cell.child_cells() > 0 and not cell.name.startswith("VIA_")
            and not standard_cell.search(cell.name))


def macros_in(cell, transform, found):
    for instance in cell.each_inst():
        child = instance.cell
        placement = transform * instance.cplx_trans
        if child.cell_index() in macro_sizes:
            found.append((child.name, macro_sizes[child.cell_index()].transformed(placement)))
        elif is_block(child):
            macros_in(child, placement, found)
    return found


macros = macros_in(top, pya.ICplxTrans(), [])
srams = pya.Region([box for name, box in macros if name.startswith("fake")])
sensors = pya.Region([box for name, box in macros if not name.startswith("fake")])

blocks = []
for instance in top.each_inst():
    if is_block(instance.cell):
        outline = pya.Region(instance.cell.shapes(die_index)).bbox()
        blocks.append((instance.cell.name, outline.transformed(instance.cplx_trans)))
blocks.sort(key=lambda block: (block[1].left, block[1].bottom))

# Rows are every standard cell of this level, logic leaves out the
# fillers, decaps and taps. Logic is closed over half a micron so that
# it reads as areas.
rows = pya.Region()
logic = pya.Region()
for instance in top.each_inst():
    if standard_cell.search(instance.cell.name):
        rows.insert(instance.bbox())
        if not filler_cell.search(instance.cell.name):
            logic.insert(instance.bbox())
closing = round(0.5 / dbu)
rows = rows.merged() - srams - sensors
logic = logic.merged().sized(closing).sized(-closing) & rows

# ==================================================================
# Supply straps
# ==================================================================
# The straps are the highest metal that carries a VDD or VSS label and
# the metal below it. Nets are traced through the vias between them.
label_metals = []
for level, number in metal_layers.items():
    index = layout.find_layer(number, label_purpose)
    if index is None:
        continue
    texts = {shape.text.string for shape in top.shapes(index).each() if shape.is_text()}
    if texts & set(supply_nets):
        label_metals.append(level)
if not label_metals:
    fail("no VDD or VSS label")
upper = max(label_metals)
lower = upper - 1

extraction = pya.LayoutToNetlist(pya.RecursiveShapeIterator(layout, top, []))
extraction.threads = 1
lower_metal = extraction.make_layer(layout.layer(metal_layers[lower], 0), "lower")
via = extraction.make_layer(layout.layer(via_layers[lower], 0), "via")
upper_metal = extraction.make_layer(layout.layer(metal_layers[upper], 0), "upper")
upper_labels = extraction.make_text_layer(layout.layer(metal_layers[upper], label_purpose), "labels")
for layer in (lower_metal, via, upper_metal):
    extraction.connect(layer)
extraction.connect(lower_metal, via)
extraction.connect(via, upper_metal)
extraction.connect(upper_metal, upper_labels)
extraction.extract_netlist()


# A strap is drawn as a line one pixel wide along its centre, so the
# grid does not hide the floorplan. Via landings shorter than a few
# microns are dropped.
def strap_lines(region):
    lines = pya.Region()
    thickness = round(scale)
    for polygon in region.merged().each():
        box = polygon.bbox()
        if max(box.width(), box.height()) < round(3 / dbu):
            continue
        center = box.center()
        if box.width() >= box.height():
            half = min(box.height(), thickness) // 2
            lines.insert(pya.Box(box.left, center.y - half, box.right, center.y + half))
        else:
            half = min(box.width(), thickness) // 2
            lines.insert(pya.Box(center.x - half, box.bottom, center.x + half, box.top))
    return lines


straps = {}
supply = pya.Region()
top_circuit = extraction.netlist().circuit_by_name(top.name)
for name in supply_nets:
    net = top_circuit.net_by_name(name)
    if net is None:
        fail(f"no {name} net on M{upper}")
    for level, layer in ((lower, lower_metal), (upper, upper_metal)):
        shapes = extraction.shapes_of_net(net, layer, True)
        supply += shapes
        straps[(name, level)] = strap_lines(shapes)

# Pins are far narrower than a pixel and are drawn as markers of a
# fixed size
pins = pya.Region()
for number in metal_layers.values():
    index = layout.find_layer(number, pin_purpose)
    if index is not None:
        pins.insert(top.shapes(index))
pins = pins.merged().not_interacting(supply)
half_marker = round(2 * scale)
pin_markers = pya.Region()
for pin in pins.each():
    center = pin.bbox().center()
    pin_markers.insert(pya.Box(center.x - half_marker, center.y - half_marker,
                               center.x + half_marker, center.y + half_marker))

# ==================================================================
# Blockages and instance names from the DEF
# ==================================================================
blockages = pya.Region()
instance_names = {}
if def_file:
    if not os.path.exists(def_file):
        fail(f"no DEF {def_file}")
    def_text = open(def_file).read()
    def_scale = 1 / dbu / float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text).group(1))
    section = re.search(r"\nBLOCKAGES .*?\nEND BLOCKAGES", def_text, re.S)
    if section:
        rectangle = r"-\s+PLACEMENT[^;]*?RECT\s+" + r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+" * 2
        for match in re.finditer(rectangle, section.group(0)):
            blockages.insert(pya.Box(*[round(int(value) * def_scale) for value in match.groups()]))
    masters = "|".join(re.escape(name) for name, _ in blocks)
    if masters:
        placement = rf"\n\s*-\s+(\S+)\s+({masters})\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
        for match in re.finditer(placement, def_text):
            corner = (match.group(2), round(int(match.group(3)) * def_scale), round(int(match.group(4)) * def_scale))
            instance_names[corner] = match.group(1)
    del def_text

# ==================================================================
# Picture
# ==================================================================
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")
font = pya.TextGenerator.default_generator()
drawing = []
legend = []


def draw(shapes, fill, frame_colour, pattern=0, line=1, key=None):
    number = len(drawing) + 1
    canvas.shapes(picture.layer(number, 0)).insert(shapes)
    drawing.append((number, fill, frame_colour, pattern, line))
    if key and not shapes.is_empty():
        legend.append((number, key))


def glyphs_at(text, height, left, middle):
    glyphs = font.text(text, dbu, 1)
    glyphs = font.text(text, dbu, height / glyphs.bbox().height())
    box = glyphs.bbox()
    return glyphs.moved(left - box.left, middle - box.center().y)


# Partition names on a white plate, sized to the partition
labels = pya.Region()
plates = pya.Region()
for name, outline in blocks:
    text = instance_names.get((name, outline.left, outline.bottom), name)
    glyphs = glyphs_at(text, min(outline.height() * 0.12, outline.width() * 0.6 / len(text)), 0, 0)
    glyphs.move(outline.center().x - glyphs.bbox().center().x, outline.top - round(0.2 * outline.height()))
    labels += glyphs
    plates.insert(glyphs.bbox().enlarged(round(0.25 * glyphs.bbox().height())))

block_colours = [
    (0xa9c8ec, 0x1f4e8c),
    (0xb3dcab, 0x2e7d32),
    (0xd2b6e4, 0x6a3d8f),
    (0xf3c89a, 0xa0522d),
    (0x9fd8d8, 0x127070),
]
draw(pya.Region(die), 0xf2f2f2, 0x404040, line=2)
draw(rows, 0xf3e2bf, 0xf3e2bf, key="cell rows")
draw(logic, 0xe2b466, 0xe2b466, key="logic cells")
for number, (name, outline) in enumerate(blocks):
    fill = block_colours[number % len(block_colours)][0]
    draw(pya.Region(outline) - srams, fill, fill)
draw(blockages, 0xf5c0c0, 0xf5c0c0, key="placement blockage")
draw(srams, 0x56657a, 0x56657a, key="SRAM")
draw(straps[("VSS", lower)], 0x86a8e8, 0x86a8e8, key=f"M{lower} VSS")
draw(straps[("VDD", lower)], 0xeb9191, 0xeb9191, key=f"M{lower} VDD")
draw(straps[("VSS", upper)], 0x1f5fd6, 0x1f5fd6, key=f"M{upper} VSS")
draw(straps[("VDD", upper)], 0xd62728, 0xd62728, key=f"M{upper} VDD")

# Outlines over the straps
for number, (name, outline) in enumerate(blocks):
    frame_colour = block_colours[number % len(block_colours)][1]
    draw(pya.Region(outline), frame_colour, frame_colour, pattern=1, line=2)
draw(srams, 0x2c3e50, 0x2c3e50, pattern=1)
draw(blockages, 0xc0392b, 0xc0392b, pattern=1, line=2)
draw(sensors, 0xc0392b, 0x7b241c, line=2, key="sensor")
draw(pin_markers, 0x111111, 0x111111, key="pin")
draw(plates, 0xffffff, 0x404040)

# Legend in a strip under the die, a swatch on each key's own layer
margin = round(10 * scale)
text_height = round(11 * scale)
x = die.left
y = die.bottom - margin - text_height
for number, key in legend:
    swatch = pya.Box(x, y - text_height // 2, x + text_height, y + text_height // 2)
    canvas.shapes(picture.layer(number, 0)).insert(swatch)
    glyphs = glyphs_at(key.upper(), text_height, x + round(1.5 * text_height), y)
    labels += glyphs
    x = glyphs.bbox().right + 2 * text_height
draw(labels, 0x111111, 0x111111)

frame = die.enlarged(margin)
frame.bottom = y - text_height - margin // 2
width = round(frame.width() / scale)
height = round(frame.height() / scale)

# Layers later in the list are painted over earlier ones
view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for number, fill, frame_colour, pattern, line in drawing:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame_colour
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)

view.save_image_with_options(png_file, width, height, 0, 1, 0, frame.to_dtype(dbu), False)
print(f"picture: {png_file} {width} x {height}, {os.path.getsize(png_file)} bytes")
