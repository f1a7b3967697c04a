# ------------------------------------------------------------------
# floorplan_top.py
# Die, partition row, sensor, pins and taps of the top
# ------------------------------------------------------------------

import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_common import (TRACK_OFFSET, TRACK_PITCH, EdgePins, Session, anchor_position, core_margins,
                         fix_macro, initialize_floorplan, insert_taps, snap_down, snap_up)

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


def size_um(inst):
    master = inst.getMaster()
    return master.getWidth() / dbu, master.getHeight() / dbu


row_height = float(setting("row_height"))
site_width = float(setting("site_width"))

core_margin, side_margin = core_margins(row_height, site_width)

# ==================================================================
# Partition row
# ==================================================================
row = []
for index in range(int(tcl("llength $floorplan_row"))):
    name, orient = tcl(f"lindex $floorplan_row {index}").split()
    inst = block.findInst(name)
    if inst is None or not inst.getMaster().isBlock():
        sys.exit(f"floorplan: no partition {name}")
    row.append((inst, orient))

west = float(setting("channel_west"))
east = float(setting("channel_east"))
north = float(setting("channel_north"))
south = float(setting("channel_south"))
gap = float(setting("channel_gap"))
limit = float(setting("channel_limit"))

# The lanes stand on a whole row above the south channel, and the die
# height is a whole number of rows
tallest = max(size_um(inst)[1] for inst, orient in row)
bottom = snap_down(south - core_margin, row_height) + core_margin
rows_needed = math.floor((bottom + tallest + north - 2 * core_margin) / row_height + 1e-9)
height = rows_needed * row_height + 2 * core_margin
top_edge = bottom + tallest

# Partition pins lie on the M5 tracks of their own block. An origin on
# this grid keeps them on the top's tracks, and a mirrored block needs
# the residue (2 * offset - width) on the same grid.
lefts = []
x = west
for inst, orient in row:
    width = size_um(inst)[0]
    residue = 0.0 if orient == "R0" else (2 * TRACK_OFFSET - width) % TRACK_PITCH
    lefts.append(snap_up(x, TRACK_PITCH, residue))
    x = lefts[-1] + width + gap
row_end = lefts[-1] + size_um(row[-1][0])[0]

# The dispatch and the sensor share the middle of the die, so the east
# channel is what is left once the middle is fixed
middle_inst = row[len(row) // 2][0]
middle = lefts[len(row) // 2] + size_um(middle_inst)[0] / 2
width = snap_up(max(2 * middle, row_end + east), site_width)
if abs(width / 2 - middle) > 0.5:
    sys.exit(f"floorplan: the middle partition is {width / 2 - middle:.3f} um off the middle of the die")

channels = {"west": lefts[0], "east": width - row_end, "north": height - top_edge, "south": bottom}
for number in range(len(row) - 1):
    channels[f"gap {number}"] = lefts[number + 1] - lefts[number] - size_um(row[number][0])[0]
for name, size in channels.items():
    if size > limit + 1e-6:
        sys.exit(f"floorplan: the {name} channel is {size:.3f} um, over {limit} um")

initialize_floorplan(tcl, width, height, core_margin, side_margin)
tcl("source $platform_dir/openRoad/make_tracks.tcl")

# Every partition's north edge in line, under the north channel
for (inst, orient), left in zip(row, lefts):
    fix_macro(inst, orient, to_dbu(left), to_dbu(top_edge - size_um(inst)[1]))

# ==================================================================
# Sensor
# ==================================================================
# Its M4 pins and supply stripes fall on the M4 and M5 tracks with the
# origin on the 0.048 um grid
sensor = block.findInst(setting("sensor_instance"))
sensor_width, sensor_height = size_um(sensor)
sensor_left = snap_down(width / 2 - sensor_width / 2, TRACK_PITCH)
sensor_bottom = snap_up(float(setting("sensor_lift")), TRACK_PITCH)
fix_macro(sensor, "R0", to_dbu(sensor_left), to_dbu(sensor_bottom))

halo = float(setting("sensor_halo"))
keep_out = (sensor_left - halo, max(sensor_bottom - halo, 0.0),
            sensor_left + sensor_width + halo, sensor_bottom + sensor_height + halo)
dispatch_bottom = top_edge - size_um(middle_inst)[1]
passage = dispatch_bottom - keep_out[3]
if passage < 2.0:
    sys.exit(f"floorplan: the passage between the sensor halo and the dispatch is {passage:.2f} um")

# ==================================================================
# Rows, keep-outs and taps
# ==================================================================
# Rows are cut around each partition and at the sensor halo. The halo
# also gets a hard placement blockage, because tapcell only cuts rows
# by one halo for every macro.
partition_halo = float(setting("partition_halo"))
tcl(f"cut_rows -halo_width_x {partition_halo} -halo_width_y {partition_halo}"
    f" -row_min_width $row_min_width")
for row_box in list(block.getRows()):
    box = row_box.getBBox()
    x0, y0, x1, y1 = box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu
    if y1 <= keep_out[1] or y0 >= keep_out[3] or x1 <= keep_out[0] or x0 >= keep_out[2]:
        continue
    pieces = [(x0, keep_out[0]), (keep_out[2], x1)]
    name, site, orient = row_box.getName(), row_box.getSite(), row_box.getOrient()
    odb.dbRow_destroy(row_box)
    for number, (start, end) in enumerate(pieces):
        start = snap_up(start, site_width)
        sites = int((end - start) / site_width + 1e-9)
        if sites * site_width < float(setting("row_min_width")):
            continue
        odb.dbRow_create(block, f"{name}_{number}", site, to_dbu(start), to_dbu(y0), orient,
                         "HORIZONTAL", sites, to_dbu(site_width))

blockage = odb.dbBlockage_create(block, *[to_dbu(value) for value in keep_out])
insert_taps(tcl)

# ==================================================================
# Routing blockages at the sensor
# ==================================================================
# Signals stay off M1 to M6 over the sensor and its halo. Above the pin
# row the halo stays open on M4, M5 and M6, which are closed on both
# sides, so only the sensor's own nets can use that window. M6 is open
# there so that a sensor net can climb to M7 inside the window: with it
# closed, detailed route took sensor_rdata[1], whose load stood east of
# the halo, through the window on M6 anyway (a short with the blockage
# in a trial of run 16). Over the body, M5 and M6 stay open only round
# the supply pins, and the halo closes them all round.
#
# The pins lie on M4 at the north edge of the body and are reached by a
# V4 from M5. The M5 end of that via reaches below the body edge, so the
# window starts a margin below the pin row, or every pin access on M5
# would short to the body blockage.
#
# The columns end a margin above the sensor's supply pins, and M5 and
# M6 are closed from there to the pin row. With the columns open up to
# the pin row, the router took sensor_rdata[1] from the window down a
# column on M5 and up on M6 to M7, and its M6 via landed 0.043 um from
# the column's edge, a spacing marker that detailed route left in runs
# 14 and 15.
#
# The supply reaches its pins on M7 stripes, and M5 and M6 carry only
# the via pads on the pins, so M5 and M6 are open only round each supply
# pin, by a margin narrower than a wire and its two spacings. With the
# whole column open on both layers, detailed route took sensor_rdata[0]
# down from M7 beside the VSS pad at (413.1, 32.6) um and back up, and
# left its M6 via 0.043 um from the column's edge (the same marker, in
# trials of the top on run 23's partitions); with the pads' holes alone
# no signal wire fits under M7 there.
pin_boxes = [iterm.getBBox() for iterm in sensor.getITerms()
             if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getNet() is not None]
supply_boxes = [iterm.getBBox() for iterm in sensor.getITerms()
                if iterm.getSigType() in ("POWER", "GROUND")]
if not pin_boxes or not supply_boxes:
    sys.exit("floorplan: the sensor has no signal or no supply pins")
pin_access_margin = 0.1
pin_row = min(box.yMin() for box in pin_boxes) / dbu - pin_access_margin
column_margin = 0.5
column_top = max(box.yMax() for box in supply_boxes) / dbu + column_margin
if column_top >= pin_row:
    sys.exit(f"floorplan: the sensor's supply pins reach {column_top:.3f} um, above its pin row")
window = (min(box.xMin() for box in pin_boxes) / dbu - 0.5, pin_row,
          max(box.xMax() for box in pin_boxes) / dbu + 0.5, keep_out[3])

body = (sensor_left, sensor_bottom, sensor_left + sensor_width, sensor_bottom + sensor_height)
below_pins = (body[0], body[1], body[2], column_top)
above_columns = (body[0], column_top, body[2], pin_row)

# A hole where each via column crosses a supply pin stripe, 0.04 um
# wider on every side: a signal wire with its spacing on both sides
# needs 0.072 um on M5 and 0.096 um on M6, and the pads keep more than
# the minimum spacing to the edge
stack_columns = [float(value) for value in tcl("set sensor_stack_columns").split()]
stack_width = float(setting("sensor_stack_width"))
pad_margin = 0.04
# The sensor stands in R0, so its pin shapes move by its origin alone
if sensor.getOrient() != "R0":
    sys.exit(f"floorplan: the sensor stands in {sensor.getOrient()}, not R0")
origin_y = sensor.getOrigin()[1]
pin_stripes = []
for iterm in sensor.getITerms():
    if iterm.getSigType() not in ("POWER", "GROUND"):
        continue
    for mpin in iterm.getMTerm().getMPins():
        for shape in mpin.getGeometry():
            pin_stripes.append(((origin_y + shape.yMin()) / dbu, (origin_y + shape.yMax()) / dbu))
if not pin_stripes:
    sys.exit("floorplan: the sensor's supply pins have no shapes")
pad_holes = [(sensor_left + centre - stack_width / 2 - pad_margin, y0 - pad_margin,
              sensor_left + centre + stack_width / 2 + pad_margin, y1 + pad_margin)
             for centre in stack_columns for y0, y1 in pin_stripes]


def subtract_holes(box, holes):
    """Pieces of box outside every hole, row by row of the holes' edges"""
    xs = sorted({box[0], box[2]} | {min(max(h[i], box[0]), box[2]) for h in holes for i in (0, 2)})
    ys = sorted({box[1], box[3]} | {min(max(h[i], box[1]), box[3]) for h in holes for i in (1, 3)})
    pieces = []
    for y0, y1 in zip(ys, ys[1:]):
        if y1 <= y0:
            continue
        start = None
        for x0, x1 in zip(xs, xs[1:]):
            inside = any(h[0] <= x0 and x1 <= h[2] and h[1] <= y0 and y1 <= h[3] for h in holes)
            if x1 <= x0:
                continue
            if not inside and start is None:
                start = x0
            if inside and start is not None:
                pieces.append((start, y0, x0, y1))
                start = None
        if start is not None:
            pieces.append((start, y0, xs[-1], y1))
    return pieces


ring = [
    (keep_out[0], keep_out[1], body[0], keep_out[3]),
    (body[2], keep_out[1], keep_out[2], keep_out[3]),
    (body[0], keep_out[1], body[2], body[1]),
    (body[0], pin_row, window[0], keep_out[3]),
    (window[2], pin_row, body[2], keep_out[3]),
]
obstructions = 0
for layer_name in setting("sensor_blocked_layers").split():
    layer = design.getTech().getDB().getTech().findLayer(layer_name)
    boxes = list(ring)
    if layer_name not in ("M4", "M5", "M6"):
        boxes.append(window)
    if layer_name in ("M5", "M6"):
        boxes += subtract_holes(below_pins, pad_holes)
        boxes.append(above_columns)
    for box in boxes:
        odb.dbObstruction_create(block, layer, *[to_dbu(value) for value in box])
        obstructions += 1

# ==================================================================
# Routing blockages in the gaps between partitions
# ==================================================================
# A net that crosses the die from the north channel to the south one
# took M3 straight down a gap, where no partition blocks the low layers:
# in a trial of run 14, 135 um of M3 in gap 0 read 243 ps into
# u_counters.hop_step[1] at SS and 0.36 ns of slew. The gaps are closed
# on the layers below M5 where both partitions border them, so that such
# a net takes M5 there or M7 over a partition, at about half or a third
# of M3's resistance. No partition has a pin on its east or west edge.
gap_obstructions = 0
for number in range(len(row) - 1):
    left_inst, right_inst = row[number][0], row[number + 1][0]
    x0 = lefts[number] + size_um(left_inst)[0]
    x1 = lefts[number + 1]
    y0 = top_edge - min(size_um(left_inst)[1], size_um(right_inst)[1])
    for layer_name in setting("channel_gap_blocked_layers").split():
        layer = design.getTech().getDB().getTech().findLayer(layer_name)
        odb.dbObstruction_create(block, layer, to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(top_edge))
        gap_obstructions += 1

# ==================================================================
# Pins
# ==================================================================
# A bus@1 pattern keeps the high half of a bus. A group anchored on a
# partition is centred on it.
pins = EdgePins(tcl, block, width, height, bus_parts=2)
for index in range(int(tcl("llength $pin_groups"))):
    edge, anchor, align, pitch = tcl(f"lrange [lindex $pin_groups {index}] 0 3").split()
    group = pins.group(tcl(f"lindex $pin_groups {index} 4").split())
    partition = block.findInst(anchor)
    if partition is not None:
        box = partition.getBBox()
        position = (box.xMin() + box.xMax()) / 2 / dbu
    else:
        position = anchor_position(anchor, pins.along(edge))
    pins.place(edge, group, position, align, float(pitch))
pins.check_complete()

# ==================================================================
# Report and save
# ==================================================================
utilization = float(tcl("rsz::utilization"))
cell_area = sum(inst.getMaster().getArea() for inst in block.getInsts()
                if not inst.getMaster().isBlock()) / dbu**2
print(f"floorplan: {width:.3f} x {height:.3f} um, ratio {width / height:.2f}:1,"
      f" utilization {utilization:.4f}")
print("floorplan: channels " + ", ".join(f"{name} {size:.3f}" for name, size in channels.items())
      + f", passage {passage:.3f} um")
with open(f"{build_dir}/floorplan.rpt", "w") as report:
    report.write(f"die_um            {width:.3f} {height:.3f}\n")
    report.write(f"aspect_ratio      {width / height:.3f}\n")
    report.write(f"cell_area_um2     {cell_area:.1f}\n")
    report.write(f"utilization       {utilization:.4f}\n")
    for name, size in channels.items():
        report.write(f"channel {name:10s} {size:8.3f}\n")
    report.write(f"sensor_passage    {passage:.3f}\n")
    report.write(f"sensor_keep_out   {' '.join(f'{value:.3f}' for value in keep_out)}\n")
    report.write(f"obstructions      {obstructions}\n")
    report.write(f"gap_obstructions  {gap_obstructions}\n")
    for inst in [inst for inst, orient in row] + [sensor]:
        box = inst.getBBox()
        report.write(f"macro {inst.getName():12s} {inst.getOrient():3s}"
                     f" {box.xMin() / dbu:9.3f} {box.yMin() / dbu:9.3f}"
                     f" {box.xMax() / dbu:9.3f} {box.yMax() / dbu:9.3f}\n")

session.write(f"{build_dir}/floorplan.odb")
