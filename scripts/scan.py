# ------------------------------------------------------------------
# scan.py
# Scan flop swap and stitching by location
# ------------------------------------------------------------------

import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_common import (SCAN_FLOP, SCAN_STAGES, Session, centre, link_chain, place_in_core, port_net,
                         read_excluded, remove_unloaded_drivers, swap_flops, write_chain)

step = sys.argv[1]
build_dir = os.environ["BUILD_DIR"]
source_odb, target_odb = SCAN_STAGES[step]

session = Session(f"{build_dir}/{source_odb}")
design = session.design
block = design.getBlock()
db = design.getDb()

chain_count = int(session.setting("scan_chains"))
port_buffer_master = "BUFx2_ASAP7_75t_L"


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

    # Placed between the pin and the last flop
    pin = output.getBBox()
    flop = last_flop.getBBox()
    place_in_core(block, buffer, (pin.xMin() + flop.xMin()) // 2, (pin.yMin() + flop.yMin()) // 2)
    return buffer


# ==================================================================
# Swap: every flop but the synchronizers becomes an SDFH flop
# ==================================================================
if step == "swap":
    excluded = read_excluded(f"{build_dir}/scan_exclude.txt")
    swapped, kept = swap_flops(block, db, excluded, port_net(block, "scan_en"))

    storage = re.compile(r"(DFF|DHL|DLL|SDF)\w*_ASAP7_75t_\w+$")
    unknown = [inst.getName() for inst in block.getInsts()
               if storage.match(inst.getMaster().getName())
               and not SCAN_FLOP.match(inst.getMaster().getName())
               and inst.getName() not in kept]
    if unknown:
        sys.exit(f"scan: flops without a scan twin: {unknown[:8]}")
    if len(kept) != len(excluded):
        sys.exit(f"scan: {len(excluded)} synchronizer flops listed, {len(kept)} found")
    session.connect_supplies()
    print(f"scan: {swapped} flops swapped, {len(kept)} synchronizer flops kept")

# ==================================================================
# Stitch: four chains, each a strip of the placed flops
# ==================================================================
if step == "stitch":
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    if len(flops) < chain_count:
        sys.exit(f"scan: {len(flops)} scan flops for {chain_count} chains")

    def pin_centre(name):
        return centre(block.findBTerm(name).getBBox())

    def walk(members, start):
        order = []
        here = start
        left = {inst.getName(): inst for inst in members}
        places = {name: centre(inst.getBBox()) for name, inst in left.items()}
        while left:
            name = min(left, key=lambda key: (math.dist(here, places[key]), key))
            order.append(left.pop(name))
            here = places[name]
        return order

    # Strips of equal count from west to east
    flops.sort(key=lambda inst: (centre(inst.getBBox())[0], inst.getName()))
    dbu = block.getDbUnitsPerMicron()
    report = open(f"{build_dir}/scan_chains.rpt", "w")
    for chain in range(chain_count):
        members = flops[chain * len(flops) // chain_count:(chain + 1) * len(flops) // chain_count]

        # The strip is split in two halves. The first is walked by nearest
        # neighbour from the input pin, the second from the output pin and
        # then reversed, so that the chain ends beside its output pin.
        members.sort(key=lambda inst: (centre(inst.getBBox())[0], inst.getName()))
        halves = (members[:len(members) // 2], members[len(members) // 2:])
        outward = walk(halves[0], pin_centre(f"scan_in[{chain}]"))
        inward = walk(halves[1], pin_centre(f"scan_out[{chain}]"))
        order = outward + inward[::-1]

        net = link_chain(block, order, port_net(block, f"scan_in[{chain}]"), f"scan_{chain}_{len(order)}")
        port_buffer(f"scan_out[{chain}]", net, order[-1])

        places = [centre(inst.getBBox()) for inst in order]
        wire = sum(math.dist(a, b) for a, b in zip(places, places[1:])) / dbu
        tail = math.dist(places[-1], pin_centre(f"scan_out[{chain}]")) / dbu
        print(f"scan: chain {chain}, {len(order)} flops, {wire:.0f} um between flops,"
              f" last flop {tail:.0f} um from scan_out")
        write_chain(report, f"{chain} {len(order)}", order)
    report.close()
    session.connect_supplies()

session.write(f"{build_dir}/{target_odb}")
