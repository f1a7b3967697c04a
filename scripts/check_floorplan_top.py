# ------------------------------------------------------------------
# check_floorplan_top.py
# Placed top against its floorplan and scan targets
# ------------------------------------------------------------------

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_common import (SCAN_FLOP, Results, Session, box_um, clock_root, die_size_um, is_fixed, pin_edges,
                         supply_pin_layers, walk_chain)

build_dir = os.environ["BUILD_DIR"]
placed_odb = sys.argv[1] if len(sys.argv) > 1 else f"{build_dir}/place_detail.odb"

# Targets of the specification
ROW = [("u_lane0", "R0"), ("u_lane1", "R0"), ("u_dispatch", "R0"), ("u_lane2", "MY"), ("u_lane3", "MY")]
CHANNEL_LIMIT = 12.0
SENSOR = "u_sensor"
SENSOR_LIFT = 5.0
SENSOR_HALO = 5.0
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
TOP_LAYER = "M7"
SUPPLY_LAYER = "M9"
TOP_CHAINS = range(20, 24)
TOLERANCE = 0.05

results = Results()
check = results.check

session = Session(placed_odb)
block = session.design.getBlock()
dbu = block.getDbUnitsPerMicron()
width, height = die_size_um(block)


def overlaps(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


# ==================================================================
# Partition row and channels
# ==================================================================
failures = []
boxes = []
for name, orient in ROW:
    inst = block.findInst(name)
    if inst is None:
        failures.append(f"{name} is missing")
        continue
    if inst.getOrient() != orient:
        failures.append(f"{name} is {inst.getOrient()}, not {orient}")
    if not is_fixed(inst):
        failures.append(f"{name} is {inst.getPlacementStatus()}")
    boxes.append((name, box_um(inst.getBBox(), dbu)))
lefts = [box[0] for name, box in boxes]
if lefts != sorted(lefts):
    failures.append("partitions are not in row order from west to east")
tops = {round(box[3], 3) for name, box in boxes}
if len(tops) != 1:
    failures.append(f"north edges not in line: {sorted(tops)}")
check("partition row and orientations", failures)

failures = []
channels = {"west": boxes[0][1][0], "east": width - boxes[-1][1][2],
            "north": height - max(box[3] for name, box in boxes),
            "south": min(box[1] for name, box in boxes)}
for (first, a), (second, b) in zip(boxes, boxes[1:]):
    channels[f"{first} to {second}"] = b[0] - a[2]
for name, size in channels.items():
    if size > CHANNEL_LIMIT + 1e-6 or size < 0:
        failures.append(f"{name} channel {size:.3f} um")
ratio = width / height
check(f"channels at most {CHANNEL_LIMIT} um, outline {width:.1f} x {height:.1f} ({ratio:.2f}:1)",
      failures)

# ==================================================================
# Sensor, halo and blockages
# ==================================================================
failures = []
sensor = block.findInst(SENSOR)
body = box_um(sensor.getBBox(), dbu)
if abs((body[0] + body[2]) / 2 - width / 2) > 0.5:
    failures.append(f"sensor centre {(body[0] + body[2]) / 2:.2f} um, die middle {width / 2:.2f} um")
if body[1] < SENSOR_LIFT - 1e-6 or body[1] > SENSOR_LIFT + TOLERANCE:
    failures.append(f"sensor {body[1]:.3f} um above the south edge")
if not is_fixed(sensor):
    failures.append(f"sensor is {sensor.getPlacementStatus()}")
halo = (body[0] - SENSOR_HALO, max(body[1] - SENSOR_HALO, 0.0), body[2] + SENSOR_HALO, body[3] + SENSOR_HALO)
blocked = [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages()]
if not any(b[0] <= halo[0] + 1e-3 and b[1] <= halo[1] + 1e-3 and b[2] >= halo[2] - 1e-3
           and b[3] >= halo[3] - 1e-3 for b in blocked):
    failures.append("no placement blockage covers the sensor halo")
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    if overlaps(box_um(inst.getBBox(), dbu), halo):
        failures.append(f"{inst.getName()} inside the sensor halo")
dispatch = dict(boxes)["u_dispatch"]
if dispatch[1] - halo[3] < 2.0:
    failures.append(f"passage of {dispatch[1] - halo[3]:.2f} um between halo and dispatch")
check("sensor at the middle of the south edge with an empty halo", failures)

# Each blocked layer must cover at least 80% of the halo. Only the pin
# window (M4 and M5) and the supply via columns (M5 and M6) stay open,
# and the halo ring must close them on the east and west sides.
failures = []
area = (halo[2] - halo[0]) * (halo[3] - halo[1])
for layer in BLOCKED_LAYERS:
    # Only pieces that reach into the halo count, so that the gaps'
    # blockages between partitions close nothing here
    pieces = [box_um(obstruction.getBBox(), dbu) for obstruction in block.getObstructions()
              if obstruction.getBBox().getTechLayer().getName() == layer
              and overlaps(box_um(obstruction.getBBox(), dbu), halo)]
    # The sensor's own abstract obstructs M1 to M4 over its body
    if layer in ("M1", "M2", "M3", "M4"):
        pieces.append(body)
    covered = sum(max(0.0, min(p[2], halo[2]) - max(p[0], halo[0]))
                  * max(0.0, min(p[3], halo[3]) - max(p[1], halo[1])) for p in pieces)
    if covered < 0.8 * area:
        failures.append(f"{layer}: {100 * covered / area:.0f}% of the halo blocked")
    ring = [p for p in pieces if p[2] <= body[0] + 1e-3 or p[0] >= body[2] - 1e-3]
    if len(ring) < 2:
        failures.append(f"{layer}: the halo is open at the sensor's east or west side")
check("signal blockages on M1 to M6 over the sensor and its halo", failures)

# ==================================================================
# Pins
# ==================================================================
def side(bterm):
    edges, x, y = pin_edges(bterm, width, height, dbu)
    if not edges:
        return "none", 0.0
    return edges[0], x if edges[0] in ("north", "south") else y


rules = [
    (r"(clk|rst_n|ctl_rst_n|test_mode|ctl_phase|scan_.*|s_axil_.*)$", "west", lambda x: True, ""),
    (r"s_tup_.*", "north", lambda x: dispatch[0] <= x <= dispatch[2], "over the dispatch"),
    (r"m_res_.*", "south", lambda x: abs(x - width / 2) >= SENSOR_HALO + (body[2] - body[0]) / 2,
     "clear of the sensor halo"),
]
failures = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    edge, position = side(bterm)
    for pattern, wanted, where, text in rules:
        if re.match(pattern, name):
            if edge != wanted:
                failures.append(f"{name} on {edge}, not {wanted}")
            elif not where(position):
                failures.append(f"{name} at {position:.2f} um, not {text}")
            break
    else:
        failures.append(f"{name} has no rule")
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if int(box.getTechLayer().getName()[1:]) > int(TOP_LAYER[1:]):
                failures.append(f"{name} on {box.getTechLayer().getName()}")
check("pin sides and layers", failures)

# ==================================================================
# Layers and supplies
# ==================================================================
failures = []
route_top = session.setting("route_top_layer")
if route_top != TOP_LAYER:
    failures.append(f"route_top_layer is {route_top}, not {TOP_LAYER}")
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    layers = supply_pin_layers(block, net_name)
    if layers != {SUPPLY_LAYER}:
        failures.append(f"{net_name} pins on {sorted(layers) or 'nothing'}, not {SUPPLY_LAYER}")
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M7":
                continue
            x0, y0, x1, y1 = box_um(box, dbu)
            if y1 - y0 > (body[3] - body[1]) + 1e-3:
                failures.append(f"{net_name} M7 strap of {y1 - y0:.1f} um at x {x0:.2f}")
check("routing to M7, supply pins on M9, M7 only in landing straps", failures)

# ==================================================================
# Top scan chains
# ==================================================================
failures = []
lengths = []
control_root = session.setting("scan_control_clock_pin")

# The clock is followed back through inverters as well as buffers
clock_cell = re.compile(r"(BUF|HB|CKINV|INV)\w+_ASAP7")

seen = set()
for chain in TOP_CHAINS:
    members, failure = walk_chain(block.findBTerm(f"scan_in[{chain}]").getNet(), f"scan_out[{chain}]", seen)
    if failure:
        failures.append(f"chain {chain} {failure}")
    lengths.append(len(members))
    domains = {"control" if clock_root(inst, clock_cell) == control_root else "clk" for inst in members}
    if len(domains) > 1:
        failures.append(f"chain {chain} mixes clock domains")
flops = {inst.getName() for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
if flops - seen:
    failures.append(f"{len(flops - seen)} scan flops on no top chain")
for inst in block.getInsts():
    name = inst.getName()
    if re.search(r"u_divider\.|u_sync\.|reset_sync\.", name) and name in seen:
        failures.append(f"{name} is in a chain")
check(f"top chains {list(TOP_CHAINS)}, lengths {lengths}, one clock domain each", failures)

# ==================================================================
# Placement status
# ==================================================================
check("every instance placed", [inst.getName() for inst in block.getInsts() if not inst.isPlaced()])

results.finish()
