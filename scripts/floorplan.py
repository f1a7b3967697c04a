# ------------------------------------------------------------------
# floorplan.py
# Die, SRAM rows, pins and taps of one level
# ------------------------------------------------------------------

import fnmatch
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_common import (EdgePins, Session, anchor_position, core_margins, fix_macro, initialize_floorplan,
                         insert_taps, natural_key, snap_down, snap_up)

level = os.environ["LEVEL"]
build_dir = os.environ["BUILD_DIR"]

# ==================================================================
# Read the netlist
# ==================================================================
session = Session(platform=True)
session.read_netlist(build_dir, level)
design, tcl, setting, to_dbu = session.design, session.tcl, session.setting, session.to_dbu
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

row_height = float(setting("row_height"))
site_width = float(setting("site_width"))
utilization = float(setting("floorplan_utilization"))
halo = float(setting("macro_halo"))
channel = float(setting("macro_channel"))

core_margin, side_margin = core_margins(row_height, site_width)

# Macro origins sit on whole rows and on the M4 track grid, so that
# every SRAM pin lies on a track whatever its orientation.
macro_y_grid = 2.160
macro_x_grid = 0.432

# ==================================================================
# SRAM classes by query
# ==================================================================
macro_master = setting("macro_master")
macros = sorted(
    (inst for inst in block.getInsts() if inst.getMaster().isBlock()),
    key=lambda inst: natural_key(inst.getName()),
)
for inst in macros:
    if inst.getMaster().getName() != macro_master:
        sys.exit(f"floorplan: {inst.getName()} is a {inst.getMaster().getName()}, expected {macro_master}")

classes = {}
class_patterns = dict(zip(*[iter(tcl("array get macro_class").split())] * 2))
for name, pattern in class_patterns.items():
    classes[name] = [inst for inst in macros if fnmatch.fnmatch(inst.getName(), pattern)]
claimed = [inst for members in classes.values() for inst in members]
if len(claimed) != len(set(claimed)) or len(claimed) != len(macros):
    sys.exit("floorplan: the macro classes must split the SRAMs exactly: "
             + ", ".join(f"{name} {len(members)}" for name, members in classes.items())
             + f" of {len(macros)}")

# Each row is (edge, inset from the edge in um, slots), and each slot is
# (instance, orientation, channels before it)
rows = []
for index in range(int(tcl("llength $macro_rows"))):
    edge = tcl(f"lindex $macro_rows {index} 0")
    inset = float(tcl(f"lindex $macro_rows {index} 2") or 0.0)
    slots = []
    for slot in range(int(tcl(f"llength [lindex $macro_rows {index} 1]"))):
        macro_class, orient, gap = tcl(f"lindex $macro_rows {index} 1 {slot}").split()
        if not classes[macro_class]:
            sys.exit(f"floorplan: row {edge} needs more SRAMs of class {macro_class}")
        slots.append((classes[macro_class].pop(0), orient, gap))
    rows.append((edge, inset, slots))
left_over = [inst.getName() for members in classes.values() for inst in members]
if left_over:
    sys.exit(f"floorplan: SRAMs without a place in a row: {left_over}")


def layout_row(slots, die_width):
    # Left edges west to east. Slots after a "*" gap are aligned to the
    # east edge, so the gap takes up the spare width.
    gaps = [gap for inst, orient, gap in slots]
    if gaps.count("*") > 1:
        sys.exit("floorplan: a macro row takes one flexible gap at most")
    split = gaps.index("*") if "*" in gaps else len(slots)
    lefts = []
    x = 0.0
    for inst, orient, gap in slots[:split]:
        lefts.append(snap_up(x + float(gap) * channel, macro_x_grid))
        x = lefts[-1] + inst.getMaster().getWidth() / dbu
    rights = []
    x = die_width
    for inst, orient, gap in reversed(slots[split:]):
        rights.insert(0, snap_down(x - inst.getMaster().getWidth() / dbu, macro_x_grid))
        x = rights[0] - (0.0 if gap == "*" else float(gap) * channel)
    if rights and lefts and rights[0] - (lefts[-1] + slots[split - 1][0].getMaster().getWidth() / dbu) < channel:
        sys.exit(f"floorplan: a macro row does not fit in {die_width:.1f} um")
    return lefts + rights


# ==================================================================
# Die size from utilization
# ==================================================================
cell_area = sum(inst.getMaster().getArea() for inst in block.getInsts()
                if not inst.getMaster().isBlock()) / dbu**2
macro_area = sum(inst.getMaster().getArea() for inst in macros) / dbu**2

if setting("floorplan_width") == "row":
    # Rows without a flexible gap set the width, the others must fit it
    width = max(layout_row(slots, 0.0)[-1] + slots[-1][0].getMaster().getWidth() / dbu
                for edge, inset, slots in rows if "*" not in [slot[2] for slot in slots])
    height_fixed = None
else:
    width = None
    height_fixed = float(setting("floorplan_height"))

# Taps are counted as OpenROAD counts them, so the size is found by
# building the rows, inserting taps and correcting until it converges.
area_needed = (cell_area + macro_area) / utilization


def build_floorplan(die_width, die_height):
    for inst in list(block.getInsts()):
        if inst.getMaster().getName() == setting("tap_master"):
            odb.dbInst_destroy(inst)
    initialize_floorplan(tcl, die_width, die_height, core_margin, side_margin)
    place_macros(die_width, die_height)
    insert_taps(tcl, halo)
    return float(tcl("rsz::utilization"))


def place_macros(die_width, die_height):
    for edge, inset, slots in rows:
        for (inst, orient, gap), left in zip(slots, layout_row(slots, die_width)):
            macro_height = inst.getMaster().getHeight() / dbu
            if edge == "south":
                bottom = snap_up(inset, macro_y_grid)
            else:
                bottom = snap_down(die_height - inset - macro_height, macro_y_grid)
            fix_macro(inst, orient, to_dbu(left), to_dbu(bottom))


if height_fixed is None:
    height = snap_down(area_needed / width, row_height) + 2 * core_margin
else:
    width = snap_down(area_needed / (height_fixed - 2 * core_margin), site_width) + 2 * side_margin
    height = height_fixed

for attempt in range(6):
    measured = build_floorplan(width, height)
    print(f"floorplan: {width:.3f} x {height:.3f} um, utilization {measured:.4f}")
    if abs(measured - utilization) < 0.002:
        break
    if height_fixed is None:
        height = snap_down(height * measured / utilization + row_height / 2, row_height)
    else:
        width = snap_down(width * measured / utilization + site_width / 2, site_width)
else:
    sys.exit("floorplan: utilization did not converge")

tcl("source $platform_dir/openRoad/make_tracks.tcl")

# ==================================================================
# Pins
# ==================================================================
pin_pitch = float(setting("pin_pitch"))

# A bus@0,1 pattern keeps lane slices 0 and 1 of a packed lane bus
pins = EdgePins(tcl, block, width, height, bus_parts=4)
for index in range(int(tcl("llength $pin_groups"))):
    edge = tcl(f"lindex $pin_groups {index} 0")
    anchor = tcl(f"lindex $pin_groups {index} 1")
    align = tcl(f"lindex $pin_groups {index} 2")
    group = pins.group(tcl(f"lindex $pin_groups {index} 3").split())
    pins.place(edge, group, anchor_position(anchor, pins.along(edge)), align, pin_pitch)
pins.check_complete()

# ==================================================================
# Report and save
# ==================================================================
with open(f"{build_dir}/floorplan.rpt", "w") as report:
    report.write(f"die_um            {width:.3f} {height:.3f}\n")
    report.write(f"cell_area_um2     {cell_area:.1f}\n")
    report.write(f"macro_area_um2    {macro_area:.1f}\n")
    report.write(f"utilization       {measured:.4f}\n")
    for inst in macros:
        box = inst.getBBox()
        report.write(f"macro {inst.getName():40s} {inst.getOrient():3s}"
                     f" {box.xMin() / dbu:8.3f} {box.yMin() / dbu:8.3f}\n")

session.write(f"{build_dir}/floorplan.odb")
