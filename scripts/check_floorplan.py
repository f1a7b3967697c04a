# ------------------------------------------------------------------
# check_floorplan.py
# Placed partition against its floorplan and scan targets
# ------------------------------------------------------------------

import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_common import (SCAN_FLOP, Results, Session, box_um, die_size_um, is_fixed, is_port, is_scan_input,
                         pin_edges, sinks_through_buffers, supply_pin_layers, walk_chain)

level = os.environ["LEVEL"]
build_dir = os.environ["BUILD_DIR"]
placed_odb = sys.argv[1] if len(sys.argv) > 1 else f"{build_dir}/place_detail.odb"

# Targets of the specification, by level
TARGETS = {
    "hje_lane": {
        "utilization": 0.53,
        "macros": ("fakeram_256x128", 7),
        "top_layer": "M6",
    },
    "hje_dispatch": {
        "utilization": 0.51,
        "macros": ("fakeregfile_64x64", 12),
        "top_layer": "M6",
    },
}
target = TARGETS[level]
SCAN_CHAINS = 4
SENSOR_HALF_WIDTH = 12.0 + 5.0
UTILIZATION_TOLERANCE = 0.005
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

results = Results()
check = results.check

# ==================================================================
# Starting utilization, on the floorplan before scan
# ==================================================================
floorplan = Session(f"{build_dir}/floorplan.odb")
utilization = float(floorplan.tcl("rsz::utilization"))
check(f"starting utilization {utilization:.4f} against {target['utilization']}",
      [] if abs(utilization - target["utilization"]) <= UTILIZATION_TOLERANCE
      else [f"off by more than {UTILIZATION_TOLERANCE}"])
settings = {name: floorplan.setting(name)
            for name in ("route_top_layer", "macro_halo", "scan_chains", "floorplan_utilization")}

placed = Session(placed_odb, settings=False)
block = placed.design.getBlock()
dbu = block.getDbUnitsPerMicron()
width, height = die_size_um(block)

# ==================================================================
# Flow settings
# ==================================================================
failures = []
if settings["route_top_layer"] != target["top_layer"]:
    failures.append(f"route_top_layer is {settings['route_top_layer']}, the level routes to {target['top_layer']}")
if abs(float(settings["floorplan_utilization"]) - target["utilization"]) > 1e-9:
    failures.append(f"floorplan_utilization is {settings['floorplan_utilization']}")
if int(settings["scan_chains"]) != SCAN_CHAINS:
    failures.append(f"scan_chains is {settings['scan_chains']}")
if float(settings["macro_halo"]) < 1.0:
    failures.append(f"macro_halo of {settings['macro_halo']} um is below 1 um")
check("flow settings", failures)

# ==================================================================
# Macros: count, orientation, grid, overlap, supplies
# ==================================================================
master_name, count = target["macros"]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
failures = []
if sorted({inst.getMaster().getName() for inst in macros}) != [master_name] or len(macros) != count:
    failures.append(f"expected {count} {master_name}, found {len(macros)}")
for inst in macros:
    name = inst.getName()
    x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
    if inst.getOrient() not in ("R0", "MY"):
        failures.append(f"{name} is {inst.getOrient()}, not upright with pins on a vertical edge")
    if not is_fixed(inst):
        failures.append(f"{name} is {inst.getPlacementStatus()}")
    if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
        failures.append(f"{name} leaves the die")
    if round(y0 * 1000) % 48:
        failures.append(f"{name} at y {y0:.3f} is off the M4 track grid")
    for pin in ("VDD", "VSS"):
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != pin:
            failures.append(f"{name}/{pin} is not on net {pin}")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = box_um(first.getBBox(), dbu), box_um(second.getBBox(), dbu)
        if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
            failures.append(f"{first.getName()} overlaps {second.getName()}")
check("macros upright, on grid, apart and supplied", failures)

failures = []
if level == "hje_lane":
    bottoms = {round(box_um(inst.getBBox(), dbu)[1], 3) for inst in macros}
    if bottoms != {0.0}:
        failures.append(f"SRAM row not on the south edge: bottoms {sorted(bottoms)}")
    order = sorted(macros, key=lambda inst: inst.getBBox().xMin())
    if "bucket" not in order[len(order) // 2].getName():
        failures.append(f"middle SRAM is {order[len(order) // 2].getName()}, not the bucket SRAM")
    # The encoder sits at the middle of the logic band
    for inst in order:
        pin_x = box_um(inst.findITerm("addr_in[0]").getBBox(), dbu)[0]
        if abs(pin_x - width / 2) > 72.0:
            failures.append(f"{inst.getName()} address pins {abs(pin_x - width / 2):.1f} um from the middle")
else:
    for inst in macros:
        x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
        if "u_queue" in inst.getName() and y0 < height / 2:
            failures.append(f"queue SRAM {inst.getName()} in the south half")
        if "u_fifo" in inst.getName() and y1 > height / 2:
            failures.append(f"result FIFO {inst.getName()} in the north half")
check("macro arrangement", failures)

# ==================================================================
# Keep-outs: no cell inside a macro's halo
# ==================================================================
halo = float(settings["macro_halo"])
failures = []
keep_outs = [(inst.getName(), box_um(inst.getBBox(), dbu)) for inst in macros]
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
    for name, (a0, b0, a1, b1) in keep_outs:
        if x0 < a1 + halo - 1e-3 and a0 - halo + 1e-3 < x1 and y0 < b1 + halo - 1e-3 and b0 - halo + 1e-3 < y1:
            failures.append(f"{inst.getName()} within {halo} um of {name}")
check(f"keep-out of {halo} um around every macro", failures)

# ==================================================================
# Pins: sides and layers
# ==================================================================
def bus_slice(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    if not match:
        return None
    bits = len([bterm for bterm in block.getBTerms() if bterm.getName().startswith(match.group(1) + "[")])
    return int(match.group(2)) // max(bits // 4, 1)


middle = width / 2
if level == "hje_lane":
    rules = [
        ("clk", "north", lambda x, name: abs(x - middle) <= 2.0, "at the middle"),
        ("req_*", "north", lambda x, name: x > middle, "at the inner (east) end"),
        ("res_*", "south", lambda x, name: x > middle, "at the inner (east) end"),
    ]
else:
    rules = [
        ("clk", "north", lambda x, name: abs(x - middle) <= 2.0, "at the middle"),
        ("tup_*", "north", lambda x, name: abs(x - middle) <= width / 4, "in the middle half"),
        ("lane_req_*", "north", lambda x, name: (x < middle) == (bus_slice(name) in (0, 1)) or bus_slice(name) is None,
         "lanes 0 and 1 west, 2 and 3 east"),
        ("lane_res_*", "south", lambda x, name: (x < middle) == (bus_slice(name) in (0, 1)) or bus_slice(name) is None,
         "lanes 0 and 1 west, 2 and 3 east"),
        ("out_*", "south", lambda x, name: abs(x - middle) >= SENSOR_HALF_WIDTH, "clear of the sensor halo"),
    ]
failures = []
top_index = LAYERS.index(target["top_layer"])
for bterm in block.getBTerms():
    name = bterm.getName()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName()
            if layer in LAYERS and LAYERS.index(layer) > top_index:
                failures.append(f"{name} on {layer}, above {target['top_layer']}")
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if not bterm.getBPins():
        failures.append(f"{name} has no pin")
        continue
    sides, x, y = pin_edges(bterm, width, height, dbu)
    for pattern, side, where, text in rules:
        if fnmatch.fnmatch(name, pattern):
            if side not in sides:
                failures.append(f"{name} is on {sides or 'no edge'}, not {side}")
            elif not where(x, name):
                failures.append(f"{name} at x {x:.2f} is not {text}")
check("pin sides and layers", failures)

failures = []
for net_name in ("VDD", "VSS"):
    layers = supply_pin_layers(block, net_name)
    if layers != {target["top_layer"]}:
        failures.append(f"{net_name} pins on {sorted(layers) or 'nothing'}, expected {target['top_layer']}")
check("supply pins on the top straps", failures)

# ==================================================================
# Scan chains
# ==================================================================
flops = {inst.getName(): inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
chains = []
failures = []
seen = set()
for chain in range(SCAN_CHAINS):
    start = block.findBTerm(f"scan_in[{chain}]")
    if start is None or start.getNet() is None:
        failures.append(f"scan_in[{chain}] is not connected")
        continue
    members, failure = walk_chain(start.getNet(), f"scan_out[{chain}]", seen)
    if failure:
        failures.append(f"chain {chain} {failure}")
    chains.append(len(members))

missing = set(flops) - seen
if missing:
    failures.append(f"{len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")
if len(chains) == SCAN_CHAINS and max(chains) - min(chains) > 1:
    failures.append(f"chains are unbalanced: {chains}")
for name in flops:
    se = flops[name].findITerm("SE").getNet()
    if se is None:
        failures.append(f"{name}/SE is open")
scan_en = block.findBTerm("scan_en")
reached = {sink.getInst().getName() for sink in sinks_through_buffers(scan_en.getNet())
           if not is_port(sink) and sink.getMTerm().getName() == "SE"}
if set(flops) - reached:
    failures.append(f"{len(set(flops) - reached)} scan flops not enabled by scan_en")
check(f"{SCAN_CHAINS} scan chains, lengths {chains}", failures)

failures = [inst.getName() for inst in block.getInsts()
            if re.match(r"DFFHQN\w+_ASAP7", inst.getMaster().getName())
            and inst.findITerm("D").getNet() is not None
            and inst.findITerm("QN").getNet() is not None
            and any(is_scan_input(sink) for sink in sinks_through_buffers(inst.findITerm("QN").getNet()))]
check("no synchronizer flop in a chain", failures)

# ==================================================================
# Placement status
# ==================================================================
failures = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
check("every instance placed", failures)

results.finish()
