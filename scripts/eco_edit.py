# ------------------------------------------------------------------
# eco_edit.py
# Mapped ECO cone wired onto placed spare gates
# ------------------------------------------------------------------

import argparse
import json
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("base", help="routed database of the start")
parser.add_argument("cone_dir", help="folder with cone.json and cone_mapped.json")
parser.add_argument("output", help="edited database")
parser.add_argument("nets", help="list of the nets to route")
parser.add_argument("report")
parser.add_argument("--prefix", required=True, help="start of the new nets' names")
parser.add_argument("--exclude", nargs="*", default=[], help="spares not to use")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.base)
block = design.getBlock()
microns = block.getDbUnitsPerMicron()
lines = []


def fail(message):
    sys.exit(f"eco edit: {message}")


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def find_inst(name):
    # The netlist reader keeps the escaped brackets of a flat name
    return block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))


def tie_driven(net):
    if net is None:
        return False
    driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    return driver is not None and re.fullmatch(r"spare_.*_tie", driver.getInst().getName()) is not None


# ==================================================================
# Cone
# ==================================================================
interface = json.load(open(f"{arguments.cone_dir}/cone.json"))
mapped = json.load(open(f"{arguments.cone_dir}/cone_mapped.json"))["modules"]["eco_cone"]
port_bits = {name: entry["bits"][0] for name, entry in mapped["ports"].items()}
cells = []
for name, cell in mapped["cells"].items():
    connections = {pin: bits[0] for pin, bits in cell["connections"].items()}
    if "Y" not in connections:
        fail(f"cone cell {name} ({cell['type']}) has no output Y")
    cells.append({"type": cell["type"], "pins": connections})
driver_of = {cell["pins"]["Y"]: cell for cell in cells}

# ==================================================================
# Signals of the base
# ==================================================================
# A cone input is the base's net on the same register or macro pin, or
# on the port
signal_net = {}
signal_place = {}
for name, entry in interface["inputs"].items():
    bit = port_bits[name]
    if entry["kind"] == "pin":
        instance, pin = entry["name"].rsplit("/", 1)
        inst = find_inst(instance)
        iterm = inst.findITerm(pin) if inst else None
        if iterm is None or iterm.getNet() is None:
            fail(f"no net on {entry['name']} in the base")
        signal_net[bit] = iterm.getNet()
        signal_place[bit] = center(inst)
    else:
        bterm = block.findBTerm(entry["name"])
        if bterm is None:
            fail(f"no port {entry['name']} in the base")
        signal_net[bit] = bterm.getNet()
        box = bterm.getBBox()
        signal_place[bit] = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

# A changed point is the input of an output port's buffer, or a
# register's pin. Its old net loses that load.
point_sinks = {}
for name, point in interface["outputs"].items():
    bit = port_bits[name]
    if "/" in point:
        instance, pin = point.rsplit("/", 1)
        inst = find_inst(instance)
        sink = inst.findITerm(pin) if inst else None
    else:
        bterm = block.findBTerm(point)
        if bterm is None or bterm.getNet() is None:
            fail(f"no port {point} in the base")
        driver = next((iterm for iterm in bterm.getNet().getITerms() if iterm.isOutputSignal()), None)
        sink = driver.getInst().findITerm("A") if driver else None
        if sink is None or not driver.getInst().getMaster().getName().startswith("BUF"):
            fail(f"port {point} has no buffer to take the new logic")
    if sink is None:
        fail(f"no sink for {point} in the base")
    if bit not in driver_of:
        fail(f"{point} is not driven by a cone cell")
    point_sinks[bit] = sink

# ==================================================================
# Spares
# ==================================================================
# A free spare has every input on a cluster's tie net and no output net
free = {}
for inst in block.getInsts():
    if not inst.getName().startswith("spare_") or inst.getName() in arguments.exclude:
        continue
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if inputs and all(tie_driven(iterm.getNet()) for iterm in inputs) \
            and all(iterm.getNet() is None for iterm in outputs):
        free.setdefault(inst.getMaster().getName(), []).append(inst)
for cell in cells:
    if len(free.get(cell["type"], [])) < sum(1 for other in cells if other["type"] == cell["type"]):
        fail(f"the cone needs more {cell['type']} than the {len(free.get(cell['type'], []))} free spares")

# ==================================================================
# Placement of the cone on spares
# ==================================================================
# Each cell first gets a place at the middle of its neighbours, found
# by relaxation between the fixed ends (the cut pins and the points'
# sinks). Cells then take free spares of their type by shortest
# distance over all pairs, and two passes move each cell to the nearest
# free spare against its neighbours' spares.
loads_of = {}
for cell in cells:
    for pin, bit in cell["pins"].items():
        if pin != "Y":
            loads_of.setdefault(bit, []).append(cell)
sink_place = {bit: center(sink.getInst()) for bit, sink in point_sinks.items()}


def neighbour_places(cell, place_of):
    places = []
    for pin, bit in cell["pins"].items():
        if pin == "Y":
            continue
        if bit in signal_place:
            places.append(signal_place[bit])
        elif bit in driver_of:
            places.append(place_of(driver_of[bit]))
    output = cell["pins"]["Y"]
    places.extend(place_of(load) for load in loads_of.get(output, []))
    if output in sink_place:
        places.append(sink_place[output])
    return places


def middle(places):
    return (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places))


ends = list(signal_place.values()) + list(sink_place.values())
for cell in cells:
    cell["place"] = middle(ends)
for _ in range(100):
    for cell in cells:
        cell["place"] = middle(neighbour_places(cell, lambda other: other["place"]))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


pairs = sorted((distance(cell["place"], center(spare)), index, spare.getName())
               for index, cell in enumerate(cells) for spare in free[cell["type"]])
taken = set()
for _, index, name in pairs:
    cell = cells[index]
    if "spare" in cell or name in taken:
        continue
    cell["spare"] = block.findInst(name)
    taken.add(name)
for cell in cells:
    free[cell["type"]].remove(cell["spare"])

for _ in range(2):
    for cell in cells:
        free[cell["type"]].append(cell["spare"])
        target = middle(neighbour_places(cell, lambda other: center(other["spare"])))
        cell["spare"] = min(free[cell["type"]], key=lambda inst: distance(center(inst), target))
        free[cell["type"]].remove(cell["spare"])

order = cells

# ==================================================================
# Connections
# ==================================================================
# Spares and tie nets carry dont_touch, which odb enforces on every
# connection, so it is lifted for the edit and set again
changed = {net.getName(): net for net in signal_net.values()}
for cell in cells:
    bit = cell["pins"]["Y"]
    net = odb.dbNet_create(block, f"{arguments.prefix}_{bit}")
    if net is None:
        fail(f"net {arguments.prefix}_{bit} exists already")
    signal_net[bit] = net
    changed[net.getName()] = net

for cell in order:
    inst = cell["spare"]
    inst.setDoNotTouch(False)
    for pin, bit in cell["pins"].items():
        iterm = inst.findITerm(pin)
        old = iterm.getNet()
        if old is not None:
            kept = old.isDoNotTouch()
            old.setDoNotTouch(False)
            iterm.disconnect()
            old.setDoNotTouch(kept)
            changed[old.getName()] = old
        iterm.connect(signal_net[bit])
    inst.setDoNotTouch(True)
    x, y = center(inst)
    lines.append(f"spare: {inst.getName():24s} {cell['type']:22s} at {x / microns:7.2f} {y / microns:7.2f}"
                 f" drives {signal_net[cell['pins']['Y']].getName()}")

swept = []
for bit, sink in point_sinks.items():
    old = sink.getNet()
    sink.disconnect()
    sink.connect(signal_net[bit])
    lines.append(f"point: {sink.getInst().getName()}/{sink.getMTerm().getName()} from {old.getName()}"
                 f" to {signal_net[bit].getName()}")
    if not any(iterm.isInputSignal() for iterm in old.getITerms()) and not old.getBTerms():
        swept.append(old)
    else:
        changed[old.getName()] = old

# ==================================================================
# Sweep
# ==================================================================
# A net that the change leaves without a load goes, with its wire. Its
# driver stays in place, since a metal-only change removes no cell.
for net in swept:
    driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    lines.append(f"swept: {net.getName()}, driver {driver.getName() if driver else 'none'}"
                 f" ({driver.getMaster().getName() if driver else '-'}) left open")
    changed.pop(net.getName(), None)
    odb.dbNet_destroy(net)

# ==================================================================
# Wires of the changed nets
# ==================================================================
names = sorted(changed)
for name in names:
    net = block.findNet(name)
    if net is None:
        fail(f"changed net {name} is not in the edited database")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
with open(arguments.nets, "w") as stream:
    stream.write("\n".join(names) + "\n")

lines.append(f"eco edit: {len(cells)} spares used, {len(names)} nets to route, {len(swept)} nets swept")
with open(arguments.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
odb.write_db(block.getDataBase(), arguments.output)
