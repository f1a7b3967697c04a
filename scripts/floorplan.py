# ------------------------------------------------------------------
# floorplan.py
# Die, SRAM rows, pins and taps of one level
# ------------------------------------------------------------------

import fnmatch
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

level = os.environ["LEVEL"]
build_dir = os.environ["BUILD_DIR"]
flow_dir = os.environ["FLOW_DIR"]

tech = Tech()
design = Design(tech)
tcl = design.evalTclString

tcl(f"source {flow_dir}/platform.tcl")
tcl(f"source {os.environ['SETTINGS']}")


def setting(name):
    return tcl(f"set {name}")


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# ==================================================================
# Read the netlist
# ==================================================================
tcl("read_lef $tech_lef")
tcl("foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }")
tcl(f"read_verilog {build_dir}/synth.v")
tcl(f"link_design {level}")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def snap_down(microns, grid):
    return int(microns / grid + 1e-9) * grid


def snap_up(microns, grid):
    return math.ceil(microns / grid - 1e-9) * grid


row_height = float(setting("row_height"))
site_width = float(setting("site_width"))
utilization = float(setting("floorplan_utilization"))
halo = float(setting("macro_halo"))
channel = float(setting("macro_channel"))

# Rows stop two rows short of the north and south edges, so that the
# outer rails keep their vias to the straps.
core_margin = 2 * row_height

# Rows also stop four sites short of the east and west edges, or their
# rails would reach the boundary and become supply pins below M6
side_margin = 4 * site_width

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
    tcl(f"initialize_floorplan -site $site -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
        f" -core_area {{{side_margin:.3f} {core_margin:.3f} {die_width - side_margin:.3f}"
        f" {die_height - core_margin:.3f}}}")
    place_macros(die_width, die_height)
    tcl(f"tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master"
        f" -halo_width_x {halo} -halo_width_y {halo} -row_min_width $row_min_width")
    return float(tcl("rsz::utilization"))


def place_macros(die_width, die_height):
    for edge, inset, slots in rows:
        for (inst, orient, gap), left in zip(slots, layout_row(slots, die_width)):
            macro_height = inst.getMaster().getHeight() / dbu
            if edge == "south":
                bottom = snap_up(inset, macro_y_grid)
            else:
                bottom = snap_down(die_height - inset - macro_height, macro_y_grid)
            inst.setPlacementStatus("PLACED")
            inst.setOrient(orient)
            inst.setLocation(to_dbu(left), to_dbu(bottom))
            inst.setPlacementStatus("FIRM")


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
track_offset = 0.012
track_pitch = 0.048
pin_layer = {"north": "M5", "south": "M5", "east": "M4", "west": "M4"}
pin_size = {"north": "0.024 0.192", "south": "0.024 0.192", "east": "0.192 0.024", "west": "0.192 0.024"}
pin_inset = 0.096

ports = sorted((bterm.getName() for bterm in block.getBTerms()
                if bterm.getSigType() not in ("POWER", "GROUND")), key=natural_key)


def select_ports(pattern):
    # pattern@0,1 keeps the listed lane slices of a packed lane bus
    name_pattern, _, slices = pattern.partition("@")
    chosen = [port for port in ports if fnmatch.fnmatch(port, name_pattern)]
    if not slices:
        return chosen
    kept = []
    buses = {}
    for port in chosen:
        buses.setdefault(port.split("[")[0], []).append(port)
    for bus, bits in buses.items():
        slice_width = len(bits) // 4
        for lane in map(int, slices.split(",")):
            kept += [f"{bus}[{bit}]" for bit in range(lane * slice_width, (lane + 1) * slice_width)]
    return kept


placed = set()
used = {}
group_count = int(tcl("llength $pin_groups"))
for index in range(group_count):
    edge = tcl(f"lindex $pin_groups {index} 0")
    fraction, sign, shift = re.match(r"([\d.]+)([+-]?)([\d.]*)$",
                                     tcl(f"lindex $pin_groups {index} 1")).groups()
    align = tcl(f"lindex $pin_groups {index} 2")
    patterns = tcl(f"lindex $pin_groups {index} 3").split()
    group = []
    for pattern in patterns:
        found = [port for port in select_ports(pattern) if port not in placed and port not in group]
        if not found:
            sys.exit(f"floorplan: pin pattern {pattern} matches no free port")
        group += found
    along = width if edge in ("north", "south") else height
    span = (len(group) - 1) * pin_pitch
    position = float(fraction) * along + (float(sign + shift) if shift else 0.0)
    start = {"start": 0.0, "center": -span / 2, "end": -span}[align] + position
    start = min(max(start, 1.0), along - 1.0 - span)
    start = track_offset + round((start - track_offset) / track_pitch) * track_pitch
    for number, port in enumerate(group):
        offset = start + number * pin_pitch
        location = {"north": (offset, height - pin_inset), "south": (offset, pin_inset),
                    "east": (width - pin_inset, offset), "west": (pin_inset, offset)}[edge]
        tcl(f"place_pin -pin_name {{{port}}} -layer {pin_layer[edge]}"
            f" -location {{{location[0]:.3f} {location[1]:.3f}}} -pin_size {{{pin_size[edge]}}}"
            f" -force_to_die_boundary -placed_status")
        placed.add(port)
        for other_port, other in used.get(edge, []):
            if abs(other - offset) < pin_pitch - 1e-6:
                sys.exit(f"floorplan: pins {other_port} and {port} overlap on the {edge} edge")
        used.setdefault(edge, []).append((port, offset))

missing = [port for port in ports if port not in placed]
if missing:
    sys.exit(f"floorplan: ports without a pin group: {missing[:8]}")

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

design.writeDb(f"{build_dir}/floorplan.odb.tmp")
os.replace(f"{build_dir}/floorplan.odb.tmp", f"{build_dir}/floorplan.odb")
