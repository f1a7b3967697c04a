# ------------------------------------------------------------------
# scan.py
# Scan flop swap and stitching by location
# ------------------------------------------------------------------

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

step = sys.argv[1]
build_dir = os.environ["BUILD_DIR"]
source_odb = {"swap": "pdn.odb", "stitch": "place_global.odb"}[step]
target_odb = {"swap": "scan_swap.odb", "stitch": "scan_stitch.odb"}[step]

tech = Tech()
design = Design(tech)
design.readDb(f"{build_dir}/{source_odb}")
block = design.getBlock()
db = design.getDb()
tcl = design.evalTclString

tcl(f"source {os.environ['SETTINGS']}")
chain_count = int(tcl("set scan_chains"))
port_buffer_master = "BUFx2_ASAP7_75t_L"

plain_flop = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$")
scan_flop = re.compile(r"SDFHx\d_ASAP7_75t_\w+$")


def plain_name(name):
    return name.replace("\\", "")


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan: the level has no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


def supply_connect():
    tcl("add_global_connection -net VDD -pin_pattern {^VDD$} -power")
    tcl("add_global_connection -net VSS -pin_pattern {^VSS$} -ground")
    tcl("global_connect")


def remove_unloaded_drivers(net):
    # Take away the tie cells and buffers that drove a scan output
    while net is not None:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if loads or net.getBTerms():
            return
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        odb.dbNet_destroy(net)
        net = None
        for inst in drivers:
            inputs = [iterm.getNet() for iterm in inst.getITerms()
                      if iterm.isInputSignal() and iterm.getNet() is not None]
            odb.dbInst_destroy(inst)
            if len(inputs) == 1:
                net = inputs[0]


def port_buffer(name, net, last_flop):
    # The last flop drives the port through a buffer beside the pin. A
    # buffer that synthesis left on the port is kept, and a new one is
    # made only where the port had none.
    output = block.findBTerm(name)
    old_net = output.getNet()
    drivers = [] if old_net is None else [iterm for iterm in old_net.getITerms() if iterm.isOutputSignal()]
    buffer = None
    if len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("BUF"):
        buffer = drivers[0].getInst()
        for iterm in buffer.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                tie_net = iterm.getNet()
                iterm.disconnect()
                remove_unloaded_drivers(tie_net)
    else:
        if old_net is not None:
            output.disconnect()
            remove_unloaded_drivers(old_net)
        old_net = odb.dbNet_create(block, f"{name.replace('[', '_').replace(']', '')}_port")
        output.connect(old_net)
        buffer = odb.dbInst_create(block, db.findMaster(port_buffer_master), f"{old_net.getName()}_buffer")
        buffer.findITerm("Y").connect(old_net)
    buffer.findITerm("A").connect(net)

    # Placed between the pin and the last flop, legalized later
    pin = output.getBBox()
    flop = last_flop.getBBox()
    core = block.getCoreArea()
    x = min(max((pin.xMin() + flop.xMin()) // 2, core.xMin()), core.xMax() - buffer.getMaster().getWidth())
    y = min(max((pin.yMin() + flop.yMin()) // 2, core.yMin()), core.yMax() - buffer.getMaster().getHeight())
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    return buffer


# ==================================================================
# Swap: every flop but the synchronizers becomes an SDFH flop
# ==================================================================
if step == "swap":
    with open(f"{build_dir}/scan_exclude.txt") as listing:
        excluded = {plain_name(line.strip().split("/", 1)[-1]) for line in listing if line.strip()}

    scan_en = port_net("scan_en")
    swapped = 0
    kept = []
    for inst in list(block.getInsts()):
        match = plain_flop.match(inst.getMaster().getName())
        if not match:
            continue
        name = inst.getName()
        if plain_name(name) in excluded:
            kept.append(name)
            continue
        master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")}
        odb.dbInst_destroy(inst)
        replacement = odb.dbInst_create(block, master, name)
        for pin, net in nets.items():
            replacement.findITerm(pin).connect(net)
        replacement.findITerm("SE").connect(scan_en)
        swapped += 1

    storage = re.compile(r"(DFF|DHL|DLL|SDF)\w*_ASAP7_75t_\w+$")
    unknown = [inst.getName() for inst in block.getInsts()
               if storage.match(inst.getMaster().getName())
               and not scan_flop.match(inst.getMaster().getName())
               and inst.getName() not in kept]
    if unknown:
        sys.exit(f"scan: flops without a scan twin: {unknown[:8]}")
    if len(kept) != len(excluded):
        sys.exit(f"scan: {len(excluded)} synchronizer flops listed, {len(kept)} found")
    supply_connect()
    print(f"scan: {swapped} flops swapped, {len(kept)} synchronizer flops kept")

# ==================================================================
# Stitch: four chains, each a strip of the placed flops
# ==================================================================
if step == "stitch":
    flops = [inst for inst in block.getInsts() if scan_flop.match(inst.getMaster().getName())]
    if len(flops) < chain_count:
        sys.exit(f"scan: {len(flops)} scan flops for {chain_count} chains")

    def centre(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

    def pin_centre(name):
        box = block.findBTerm(name).getBBox()
        return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

    def walk(members, start):
        order = []
        here = start
        left = {inst.getName(): inst for inst in members}
        places = {name: centre(inst) for name, inst in left.items()}
        while left:
            name = min(left, key=lambda key: (math.dist(here, places[key]), key))
            order.append(left.pop(name))
            here = places[name]
        return order

    # Strips of equal count from west to east
    flops.sort(key=lambda inst: (centre(inst)[0], inst.getName()))
    report = open(f"{build_dir}/scan_chains.rpt", "w")
    for chain in range(chain_count):
        members = flops[chain * len(flops) // chain_count:(chain + 1) * len(flops) // chain_count]

        # The strip is split in two halves. The first is walked by nearest
        # neighbour from the input pin, the second from the output pin and
        # then reversed, so that the chain ends beside its output pin.
        members.sort(key=lambda inst: (centre(inst)[0], inst.getName()))
        halves = (members[:len(members) // 2], members[len(members) // 2:])
        outward = walk(halves[0], pin_centre(f"scan_in[{chain}]"))
        inward = walk(halves[1], pin_centre(f"scan_out[{chain}]"))
        order = outward + inward[::-1]

        net = port_net(f"scan_in[{chain}]")
        for inst in order:
            inst.findITerm("SI").connect(net)
            net = inst.findITerm("QN").getNet()
            if net is None:
                net = odb.dbNet_create(block, f"scan_{chain}_{len(order)}_{inst.getId()}")
                inst.findITerm("QN").connect(net)
        port_buffer(f"scan_out[{chain}]", net, order[-1])

        dbu = block.getDbUnitsPerMicron()
        wire = sum(math.dist(centre(a), centre(b)) for a, b in zip(order, order[1:])) / dbu
        tail = math.dist(centre(order[-1]), pin_centre(f"scan_out[{chain}]")) / dbu
        print(f"scan: chain {chain}, {len(order)} flops, {wire:.0f} um between flops,"
              f" last flop {tail:.0f} um from scan_out")
        report.write(f"chain {chain} {len(order)}\n")
        for inst in order:
            report.write(f"  {inst.getName()}\n")
    report.close()
    supply_connect()

design.writeDb(f"{build_dir}/{target_odb}.tmp")
os.replace(f"{build_dir}/{target_odb}.tmp", f"{build_dir}/{target_odb}")
