# ------------------------------------------------------------------
# scan_top.py
# Scan swap and domain-pure chains of the top
# ------------------------------------------------------------------

import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_common import (SCAN_FLOP, SCAN_STAGES, Session, centre, clock_root, link_chain, place_in_core,
                         port_net, read_excluded, remove_unloaded_drivers, swap_flops, write_chain)

step = sys.argv[1]
build_dir = os.environ["BUILD_DIR"]
source_odb, target_odb = SCAN_STAGES[step]

session = Session(f"{build_dir}/{source_odb}")
design = session.design
block = design.getBlock()
db = design.getDb()
setting = session.setting

first_port = int(setting("scan_first_port"))
chain_count = int(setting("scan_chains"))
clock_chains = int(setting("scan_clock_chains"))
control_pin = setting("scan_control_clock_pin")

# ==================================================================
# Swap: every plain flop but the synchronizers and the divider
# ==================================================================
if step == "swap":
    excluded = read_excluded(f"{build_dir}/scan_exclude.txt")
    swapped, kept = swap_flops(block, db, excluded, port_net(block, "scan_en"))

    # Reset synchronizers are asynchronous flops, which have no scan twin
    asynchronous = [inst.getName() for inst in block.getInsts()
                    if inst.getMaster().getName().startswith("DFFASRHQN")]
    if len(kept) != len(excluded):
        sys.exit(f"scan: {len(excluded)} excluded flops listed, {len(kept)} found")
    session.connect_supplies()
    print(f"scan: {swapped} flops swapped, {len(kept)} synchronizer and divider flops"
          f" and {len(asynchronous)} reset synchronizer flops kept")

# ==================================================================
# Stitch: chains by clock domain, each a strip of its placed flops
# ==================================================================
if step == "stitch":
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]

    control = [inst for inst in flops if clock_root(inst) == control_pin]
    core = [inst for inst in flops if inst not in control]
    if len(core) < clock_chains or not control:
        sys.exit(f"scan: {len(core)} core and {len(control)} control flops")

    # Serpentine order: columns of 20 um from west to east, each walked
    # south to north or north to south in turn. A nearest-neighbour walk
    # leaves stragglers that its last hops reach across the whole die.
    column_width = 20 * block.getDbUnitsPerMicron()

    def serpentine(members):
        def key(inst):
            x, y = centre(inst.getBBox())
            column = int(x // column_width)
            return (column, y if column % 2 == 0 else -y, inst.getName())
        return sorted(members, key=key)

    # The core flops are dealt to the chains in turn along x, so that
    # every chain starts and ends beside the scan pins on the west edge
    # and none carries its ends across the die within the port budgets.
    core.sort(key=lambda inst: (centre(inst.getBBox())[0], inst.getName()))
    groups = [core[number::clock_chains] for number in range(clock_chains)] + [control]
    if len(groups) != chain_count:
        sys.exit(f"scan: {len(groups)} chains for {chain_count} scan ports")

    dbu = block.getDbUnitsPerMicron()
    report = open(f"{build_dir}/scan_chains.rpt", "w")
    for number, members in enumerate(groups):
        chain = first_port + number
        domain = "control" if number == clock_chains else "clk"

        # The chain is split into a south and a north half. It runs out
        # east through the south half and comes back west through the
        # north half to its output pin on the west edge.
        members.sort(key=lambda inst: (centre(inst.getBBox())[1], inst.getName()))
        halves = (members[:len(members) // 2], members[len(members) // 2:])
        order = serpentine(halves[0]) + serpentine(halves[1])[::-1]

        net = link_chain(block, order, port_net(block, f"scan_in[{chain}]"), f"scan_{chain}")
        output = block.findBTerm(f"scan_out[{chain}]")
        old_net = output.getNet()
        output.disconnect()
        output.connect(net)
        if old_net is not None:
            remove_unloaded_drivers(old_net)

        places = [centre(inst.getBBox()) for inst in order]
        hops = [math.dist(a, b) / dbu for a, b in zip(places, places[1:])]
        print(f"scan: chain {chain} on {domain}, {len(order)} flops, {sum(hops):.0f} um between flops,"
              f" longest hop {max(hops):.0f} um")
        write_chain(report, f"{chain} {domain} {len(order)}", order)
    report.close()

# ==================================================================
# Scan stage registers
# ==================================================================
# Each partition chain takes a clk register at both ends. Global
# placement puts it midway between the scan pin on the west edge and
# the partition, up to 700 um from the pin, and the functional mode
# times the pin with the port budget. The register moves beside its
# pin, and the long wire lies between it and the partition, where a
# whole period less the partition's share is left.
# A buffer or inverter that synthesis left at a port counts as its
# port buffer
port_cell = re.compile(r"(BUF|INV|HB)\w+_ASAP7")

if step == "stitch":
    stage_name = re.compile(r"u_scan_(in|out)_stage\.q\\?\[(\d+)\\?\]")
    moved = 0
    for inst in block.getInsts():
        match = stage_name.match(inst.getName())
        if match is None:
            continue
        pin = block.findBTerm(f"scan_{match.group(1)}[{match.group(2)}]").getBBox()

        # The buffers and inverters that synthesis left between the
        # register and its pin go with it
        group = [inst]
        if match.group(1) == "out":
            net = inst.findITerm("QN").getNet()
            while net is not None and len(net.getBTerms()) == 0:
                loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
                if len(loads) != 1 or not port_cell.match(loads[0].getInst().getMaster().getName()):
                    break
                group.append(loads[0].getInst())
                net = loads[0].getInst().getFirstOutput().getNet()
        else:
            net = inst.findITerm("D").getNet()
            while net is not None and len(net.getBTerms()) == 0:
                drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
                loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
                if len(drivers) != 1 or len(loads) != 1 or not port_cell.match(drivers[0].getInst().getMaster().getName()):
                    break
                group.append(drivers[0].getInst())
                net = drivers[0].getInst().findITerm("A").getNet()

        for member in group:
            place_in_core(block, member, pin.xMin(), pin.yMin())
            moved += 1
    print(f"scan: {moved} scan stage registers and their pin cells beside their pins")

# ==================================================================
# Port buffers
# ==================================================================
# A port that meets logic gets a buffer. An input counts its loads and
# an output its driver. The port keeps its net, and the logic moves to
# a net of its own behind the buffer. Tied outputs and the ports named
# in port_unbuffered stay bare. The functional ports are buffered before
# global placement, which spreads the buffers instead of packing them
# at the pins. The stitch buffers the scan ports and any port whose
# buffer global placement took away.
buffer_master = db.findMaster(setting("port_buffer_master"))
unbuffered = set(setting("port_unbuffered").split())
scan_port = re.compile(r"scan_(in|out)\[")

added = []
for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
    name = bterm.getName()
    net = bterm.getNet()
    direction = bterm.getIoType()
    if name in unbuffered or net is None or bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if scan_port.match(name) and step == "swap":
        continue
    iterms = list(net.getITerms())
    facing = [iterm for iterm in iterms if (iterm.isInputSignal() if direction == "INPUT" else iterm.isOutputSignal())]
    masters = [iterm.getInst().getMaster().getName() for iterm in facing]
    if not facing or len(net.getBTerms()) > 1 or any(master.startswith("TIE") for master in masters):
        continue
    if all(port_cell.match(master) for master in masters):
        continue

    base = name.replace("[", "_").replace("]", "")
    inner = odb.dbNet_create(block, f"{base}_inner")
    for iterm in iterms:
        iterm.disconnect()
        iterm.connect(inner)
    buffer = odb.dbInst_create(block, buffer_master, f"{base}_port_buffer")
    buffer.findITerm("A").connect(net if direction == "INPUT" else inner)
    buffer.findITerm("Y").connect(inner if direction == "INPUT" else net)
    added.append(name)

    # Placed beside the pin after global placement
    if step == "stitch":
        pin = bterm.getBBox()
        place_in_core(block, buffer, pin.xMin(), pin.yMin())

session.connect_supplies()
print(f"scan: {len(added)} port buffers added")
with open(f"{build_dir}/port_buffers_{step}.rpt", "w") as report:
    report.writelines(f"{name}\n" for name in added)

session.write(f"{build_dir}/{target_odb}")
