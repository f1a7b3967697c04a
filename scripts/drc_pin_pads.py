#!/usr/bin/env python3
# ------------------------------------------------------------------
# drc_pin_pads.py
# Top M4.W.3 markers on register-file pin pads
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("drc_dir", help="the top's drc folder of a sign-off run")
parser.add_argument("dispatch_def")
parser.add_argument("dispatch_gds")
parser.add_argument("top_def")
parser.add_argument("--report", help="report.json of the run (default: beside the drc folder)")
parser.add_argument("--rule", default="M4.W.3")
parser.add_argument("--instance", default="u_dispatch")
parser.add_argument("--macro", default="fakeregfile_64x64")
parser.add_argument("--lef", help="default: the kit's LEF of the macro")
parser.add_argument("--lyt", help="default: the kit's KLayout technology")
arguments = parser.parse_args()

report_file = arguments.report or os.path.join(os.path.dirname(os.path.abspath(arguments.drc_dir)),
                                               "report.json")
rule = arguments.rule


def fail(message):
    sys.stdout.flush()
    sys.exit(f"drc_pin_pads: FAIL, {message}")


if not os.environ.get("FLOW_HOME") and not (arguments.lef and arguments.lyt):
    fail("FLOW_HOME is not set")
platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
lef_file = arguments.lef or os.path.join(platform, "lef", f"{arguments.macro}.lef")
lyt_file = arguments.lyt or os.path.join(platform, "KLayout", "asap7.lyt")


def where(corners):
    return "({:g}, {:g}; {:g}, {:g})".format(*corners)


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(str(error))


# ==================================================================
# Markers
# ==================================================================
violations = os.path.join(arguments.drc_dir, "violations.txt")
markers = []
for number, line in enumerate(read(violations).splitlines(), start=1):
    fields = line.split()
    if not fields:
        continue
    try:
        corners = [float(value) for value in fields[1:]]
    except ValueError:
        corners = []
    if len(corners) != 4:
        fail(f"{violations} line {number} can't be read: {line}")
    if fields[0] == rule:
        markers.append(corners)

# The count comes from the run's own item, so that a short or stale list
# fails
try:
    items = json.loads(read(report_file))["checks"]["drc"]["items"]
    item = next(item for item in items if item["name"] == f"rule/{rule}")
    reported = int(re.match(r"(\d+) of ", item["text"]).group(1))
except (ValueError, KeyError, TypeError, StopIteration, AttributeError) as error:
    fail(f"no count of rule/{rule} in {report_file} ({type(error).__name__})")
if len(markers) != reported:
    fail(f"{len(markers)} {rule} markers in {violations}, {reported} in {report_file}")
if not markers:
    fail(f"no {rule} marker in {violations}")

# ==================================================================
# Macro pins
# ==================================================================
lef_text = read(lef_file)
macro = re.search(rf"^\s*MACRO\s+{re.escape(arguments.macro)}\s*$(.*?)^\s*END\s+{re.escape(arguments.macro)}\s*$",
                  lef_text, re.M | re.S)
if not macro:
    fail(f"no macro {arguments.macro} in {lef_file}")
size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1))
origin = re.search(r"\bORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(1))
if not size:
    fail(f"{arguments.macro} has no SIZE in {lef_file}")
macro_box = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))
origin_shift = db.DTrans(float(origin.group(1)), float(origin.group(2))) if origin else db.DTrans()

pin_rects = []
for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
    layer = None
    for statement in pin.group(2).split(";"):
        words = statement.split()
        if words[-2:-1] == ["LAYER"]:
            layer = words[-1]
        elif words[:1] == ["RECT"] and layer == "M4":
            pin_rects.append((pin.group(1), origin_shift * db.DBox(*[float(value) for value in words[1:5]])))
if not pin_rects:
    fail(f"{arguments.macro} has no M4 pin in {lef_file}")

# ==================================================================
# Placements
# ==================================================================
# DEF orientations as KLayout transformations
orientations = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}
component = re.compile(r"-\s+(\S+)\s+(\S+)")
location = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_def(path):
    """Design, units, die box and placed components of a DEF"""
    design, units, die, components = None, None, None, {}
    statement = []
    try:
        with open(path) as stream:
            in_components = False
            for line in stream:
                words = line.split()
                if not in_components:
                    if words[:1] == ["DESIGN"]:
                        design = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = float(words[3])
                    elif words[:1] == ["DIEAREA"]:
                        die = [int(value) for value in re.findall(r"-?\d+", line)]
                    elif words[:1] == ["COMPONENTS"]:
                        in_components = True
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(statement).strip()
                    statement = []
                    name = component.match(text)
                    if not name:
                        fail(f"{path}: component can't be read: {text[:120]}")
                    placed = location.search(text)
                    components[name.group(1)] = (name.group(2), placed.groups() if placed else None)
            else:
                fail(f"{path} has no END COMPONENTS")
    except (OSError, UnicodeDecodeError) as error:
        fail(str(error))
    if not design or not units or not die or len(die) < 4:
        fail(f"{path} has no DESIGN, UNITS or DIEAREA")
    die_box = db.DBox(min(die[0::2]) / units, min(die[1::2]) / units,
                      max(die[0::2]) / units, max(die[1::2]) / units)
    return design, units, die_box, components


def placement(box, x, y, orientation, units):
    """Transformation that puts a block's box, turned, with its lower-left corner at the DEF location"""
    if orientation not in orientations:
        fail(f"unknown orientation {orientation}")
    turn = db.DTrans(orientations[orientation], 0, 0)
    corner = (turn * box).p1
    return db.DTrans(orientations[orientation], x / units - corner.x, y / units - corner.y)


dispatch_design, dispatch_units, dispatch_die, dispatch_components = read_def(arguments.dispatch_def)
_, top_units, _, top_components = read_def(arguments.top_def)

master, placed = top_components.get(arguments.instance, (None, None))
if master != dispatch_design or not placed:
    fail(f"{arguments.instance} of {dispatch_design} is not placed in {arguments.top_def}")
x, y, orientation = placed
dispatch_trans = placement(dispatch_die, int(x), int(y), orientation, top_units)

instances = {name: placed for name, (master, placed) in dispatch_components.items() if master == arguments.macro}
if not instances:
    fail(f"no {arguments.macro} in {arguments.dispatch_def}")
pins = []
for name, placed in instances.items():
    if not placed:
        fail(f"{name} is not placed in {arguments.dispatch_def}")
    x, y, orientation = placed
    trans = dispatch_trans * placement(macro_box, int(x), int(y), orientation, dispatch_units)
    pins += [(name, pin, trans * rect) for pin, rect in pin_rects]

# ==================================================================
# Dispatch M4
# ==================================================================
layer_map = re.search(r"'M4\s*:\s*(\d+)/(\d+)'", read(lyt_file))
if not layer_map:
    fail(f"no M4 in the layer map of {lyt_file}")
m4 = db.LayerInfo(int(layer_map.group(1)), int(layer_map.group(2)))

layout = db.Layout()
options = db.LoadLayoutOptions()
only_m4 = db.LayerMap()
only_m4.map(m4, 0)
options.set_layer_map(only_m4, False)
try:
    layout.read(arguments.dispatch_gds, options)
except RuntimeError as error:
    fail(f"{arguments.dispatch_gds} can't be read ({error})")
if not layout.has_cell(dispatch_design) or layout.find_layer(m4) is None:
    fail(f"no {m4} in cell {dispatch_design} of {arguments.dispatch_gds}")
dbu = layout.dbu
cell = layout.cell(dispatch_design)
shapes = db.Region(cell.begin_shapes_rec(layout.find_layer(m4)))
shapes.transform(dispatch_trans.to_itype(dbu))
pads = shapes.merged()
if pads.is_empty():
    fail(f"no {m4} shape in {arguments.dispatch_gds}")

# ==================================================================
# Markers on pads within pins
# ==================================================================
# A pad is the merged M4 that carries a marker. It passes when it lies
# inside one pin rectangle, because merged with the pin it is then the
# pin stripe that the dispatch's own drc judged.
pin_boxes = [(name, pin, rect.to_itype(dbu)) for name, pin, rect in pins]
edges = []
for corners in markers:
    points = [value / dbu for value in corners]
    if any(abs(value - round(value)) > 1e-3 for value in points):
        fail(f"{rule} marker at {corners} is off the {dbu} um grid")
    edges.append(db.Edge(*[round(value) for value in points]))
near = list(pads.interacting(db.Edges(edges)).each())

off_m4, off_pin = [], []
held_pads, held_pins = {}, set()
for corners, edge in zip(markers, edges):
    carriers = [pad for pad in near if (db.Edges([edge]) - db.Region(pad)).is_empty()]
    if not carriers:
        off_m4.append(corners)
        continue
    holders = []
    for pad in carriers:
        box = pad.bbox()
        holders.append(next(((name, pin, str(rect)) for name, pin, rect in pin_boxes
                             if rect.contains(box.p1) and rect.contains(box.p2)), None))
    if None in holders:
        off_pin.append(corners)
        continue
    held_pads.update((str(pad), pad) for pad in carriers)
    held_pins.update(holders)

for corners in off_m4[:10]:
    print(f"drc_pin_pads: {rule} at {where(corners)} lies on no M4 of {dispatch_design}")
for corners in off_pin[:10]:
    print(f"drc_pin_pads: {rule} at {where(corners)} lies on M4 of {dispatch_design} that leaves every "
          f"{arguments.macro} pin")
pad_shapes = shapes.interacting(db.Region(list(held_pads.values()))).count()
summary = (f"{len(markers)} {rule} markers, {len(off_m4)} off dispatch M4, {len(off_pin)} on M4 leaving its pin, "
           f"{len(held_pads)} pads ({pad_shapes} GDS shapes) inside {len(held_pins)} of {len(pins)} M4 pin "
           f"rectangles ({' '.join(sorted({pin for _, pin, _ in held_pins})) or 'none'}) of "
           f"{len({name for name, _, _ in held_pins})} of {len(instances)} {arguments.macro} in {arguments.instance}")
if off_m4 or off_pin:
    fail(summary)
print(f"drc_pin_pads: PASS, {summary}")
