# ------------------------------------------------------------------
# flow_common.py
# Helpers shared by the floorplan, scan and check scripts
# ------------------------------------------------------------------

import fnmatch
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

# Track grid of the pins along every edge (offset + k * pitch)
TRACK_PITCH  = 0.048
TRACK_OFFSET = 0.012

PLAIN_FLOP = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$")
SCAN_FLOP  = re.compile(r"SDFHx\d_ASAP7_75t_\w+$")
BUFFER     = re.compile(r"(BUF|HB)\w+_ASAP7")

# A Tech must outlive every design read into it
_techs = []


# ==================================================================
# Sessions
# ==================================================================
class Session:
    def __init__(self, odb_path=None, platform=False, settings=True):
        _techs.append(Tech())
        self.design = Design(_techs[-1])
        self.tcl = self.design.evalTclString
        if odb_path is not None:
            self.design.readDb(odb_path)
        if platform:
            self.tcl(f"source {os.environ['FLOW_DIR']}/platform.tcl")
        if settings:
            self.tcl(f"source {os.environ['SETTINGS']}")

    def setting(self, name):
        return self.tcl(f"set {name}")

    def to_dbu(self, microns):
        return int(round(microns * self.design.getBlock().getDbUnitsPerMicron()))

    def read_netlist(self, build_dir, level):
        self.tcl("read_lef $tech_lef")
        self.tcl("foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }")
        self.tcl(f"read_verilog {build_dir}/synth.v")
        self.tcl(f"link_design {level}")

    def connect_supplies(self):
        self.tcl("add_global_connection -net VDD -pin_pattern {^VDD$} -power")
        self.tcl("add_global_connection -net VSS -pin_pattern {^VSS$} -ground")
        self.tcl("global_connect")

    # A stage writes beside its target and renames, so that make never
    # sees a half-written database
    def write(self, path):
        self.design.writeDb(f"{path}.tmp")
        os.replace(f"{path}.tmp", path)


def die_size_um(block):
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    return die.xMax() / dbu, die.yMax() / dbu


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# ==================================================================
# Floorplan
# ==================================================================
def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def snap_up(microns, grid, residue=0.0):
    return residue + math.ceil((microns - residue) / grid - 1e-9) * grid


def snap_down(microns, grid, residue=0.0):
    return residue + math.floor((microns - residue) / grid + 1e-9) * grid


# Rows stop two rows short of the north and south edges, so that the
# outer rails keep their vias to the straps. They also stop four sites
# short of the east and west edges, or their rails would reach the
# boundary and become supply pins below M6.
def core_margins(row_height, site_width):
    return 2 * row_height, 4 * site_width


def initialize_floorplan(tcl, width, height, core_margin, side_margin):
    tcl(f"initialize_floorplan -site $site -die_area {{0 0 {width:.3f} {height:.3f}}}"
        f" -core_area {{{side_margin:.3f} {core_margin:.3f} {width - side_margin:.3f}"
        f" {height - core_margin:.3f}}}")


def insert_taps(tcl, halo=None):
    halo_options = "" if halo is None else f" -halo_width_x {halo} -halo_width_y {halo}"
    tcl(f"tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master"
        f"{halo_options} -row_min_width $row_min_width")


def fix_macro(inst, orient, x, y):
    inst.setPlacementStatus("PLACED")
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")


def signal_ports(block):
    return sorted((bterm.getName() for bterm in block.getBTerms()
                   if bterm.getSigType() not in ("POWER", "GROUND")), key=natural_key)


def anchor_position(anchor, along):
    # A fraction of the edge, with an optional shift in um (0.5+12.3)
    fraction, sign, shift = re.match(r"([\d.]+)([+-]?)([\d.]*)$", anchor).groups()
    return float(fraction) * along + (float(sign + shift) if shift else 0.0)


class EdgePins:
    LAYER = {"north": "M5", "south": "M5", "east": "M4", "west": "M4"}
    SIZE  = {"north": "0.024 0.192", "south": "0.024 0.192", "east": "0.192 0.024", "west": "0.192 0.024"}
    INSET = 0.096

    def __init__(self, tcl, block, width, height, bus_parts):
        self.tcl = tcl
        self.width = width
        self.height = height
        self.bus_parts = bus_parts
        self.ports = signal_ports(block)
        self.placed = set()
        self.used = {}

    def along(self, edge):
        return self.width if edge in ("north", "south") else self.height

    def select(self, pattern):
        # pattern@i,j keeps parts i and j of each bus, cut into bus_parts
        # equal parts with the low bits first
        name_pattern, _, parts = pattern.partition("@")
        chosen = [port for port in self.ports if fnmatch.fnmatch(port, name_pattern)]
        if not parts:
            return chosen
        kept = []
        buses = {}
        for port in chosen:
            buses.setdefault(port.split("[")[0], []).append(port)
        for bus, bits in buses.items():
            part_width = len(bits) // self.bus_parts
            for part in map(int, parts.split(",")):
                kept += [f"{bus}[{bit}]" for bit in range(part * part_width, (part + 1) * part_width)]
        return kept

    def group(self, patterns):
        group = []
        for pattern in patterns:
            found = [port for port in self.select(pattern) if port not in self.placed and port not in group]
            if not found:
                sys.exit(f"floorplan: pin pattern {pattern} matches no free port")
            group += found
        return group

    def place(self, edge, group, position, align, pitch):
        along = self.along(edge)
        span = (len(group) - 1) * pitch
        start = {"start": 0.0, "center": -span / 2, "end": -span}[align] + position
        start = min(max(start, 1.0), along - 1.0 - span)
        start = TRACK_OFFSET + round((start - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH
        for number, port in enumerate(group):
            offset = start + number * pitch
            location = {"north": (offset, self.height - self.INSET), "south": (offset, self.INSET),
                        "east": (self.width - self.INSET, offset), "west": (self.INSET, offset)}[edge]
            self.tcl(f"place_pin -pin_name {{{port}}} -layer {self.LAYER[edge]}"
                     f" -location {{{location[0]:.3f} {location[1]:.3f}}} -pin_size {{{self.SIZE[edge]}}}"
                     f" -force_to_die_boundary -placed_status")
            self.placed.add(port)
            for other_port, other in self.used.get(edge, []):
                if abs(other - offset) < pitch - 1e-6:
                    sys.exit(f"floorplan: pins {other_port} and {port} overlap on the {edge} edge")
            self.used.setdefault(edge, []).append((port, offset))

    def check_complete(self):
        missing = [port for port in self.ports if port not in self.placed]
        if missing:
            sys.exit(f"floorplan: ports without a pin group: {missing[:8]}")


# ==================================================================
# Scan
# ==================================================================
SCAN_STAGES = {"swap": ("pdn.odb", "scan_swap.odb"), "stitch": ("place_global.odb", "scan_stitch.odb")}


def plain_name(name):
    return name.replace("\\", "")


def read_excluded(path):
    with open(path) as listing:
        return {plain_name(line.strip().split("/", 1)[-1]) for line in listing if line.strip()}


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan: the level has no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


def swap_flops(block, db, excluded, scan_en):
    # Each plain flop outside the list becomes the SDFH flop of the same
    # drive and threshold, on the same nets, with SE on scan_en
    swapped = 0
    kept = []
    for inst in list(block.getInsts()):
        match = PLAIN_FLOP.match(inst.getMaster().getName())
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
    return swapped, kept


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


def link_chain(block, order, net, net_prefix):
    # SI of each flop from the previous QN, returning the last QN net
    for inst in order:
        inst.findITerm("SI").connect(net)
        net = inst.findITerm("QN").getNet()
        if net is None:
            net = odb.dbNet_create(block, f"{net_prefix}_{inst.getId()}")
            inst.findITerm("QN").connect(net)
    return net


def write_chain(report, header, order):
    report.write(f"chain {header}\n")
    for inst in order:
        report.write(f"  {inst.getName()}\n")


def place_in_core(block, inst, x, y):
    # Legalized later by detailed placement
    core = block.getCoreArea()
    master = inst.getMaster()
    inst.setLocation(min(max(x, core.xMin()), core.xMax() - master.getWidth()),
                     min(max(y, core.yMin()), core.yMax() - master.getHeight()))
    inst.setPlacementStatus("PLACED")


def clock_root(inst, transparent=BUFFER):
    # Follow the clock pin back through the transparent cells to its source
    net = inst.findITerm("CLK").getNet()
    while True:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return "port"
        source = drivers[0].getInst()
        if not transparent.match(source.getMaster().getName()):
            return f"{source.getName()}/{drivers[0].getMTerm().getName()}"
        net = [iterm for iterm in source.getITerms() if iterm.isInputSignal()][0].getNet()


# ==================================================================
# Checks
# ==================================================================
class Results:
    def __init__(self):
        self.results = []

    def check(self, name, failures):
        self.results.append((name, failures))
        print(f"{'PASS' if not failures else 'FAIL'}  {name}")
        for failure in failures[:10]:
            print(f"      {failure}")
        if len(failures) > 10:
            print(f"      and {len(failures) - 10} more")

    def finish(self):
        passed = sum(1 for name, failures in self.results if not failures)
        failed = len(self.results) - passed
        print(f"{passed} passed, {failed} failed")
        sys.exit(1 if failed else 0)


def is_fixed(inst):
    return inst.getPlacementStatus() in ("FIRM", "LOCKED")


def pin_edges(bterm, width, height, dbu):
    # Edges the pin touches, and its centre in um
    x0, y0, x1, y1 = box_um(bterm.getBBox(), dbu)
    edges = []
    if abs(y1 - height) < 0.01:
        edges.append("north")
    if abs(y0) < 0.01:
        edges.append("south")
    if abs(x1 - width) < 0.01:
        edges.append("east")
    if abs(x0) < 0.01:
        edges.append("west")
    return edges, (x0 + x1) / 2, (y0 + y1) / 2


def supply_pin_layers(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        return set()
    return {box.getTechLayer().getName() for bterm in net.getBTerms()
            for bpin in bterm.getBPins() for box in bpin.getBoxes()}


def is_port(sink):
    return isinstance(sink, odb.dbBTerm)


def sinks_through_buffers(net):
    # Input pins and output ports a net reaches through inserted buffers
    sinks = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if BUFFER.match(inst.getMaster().getName()):
                output = [out for out in inst.getITerms() if out.isOutputSignal()][0]
                if output.getNet() is not None:
                    pending.append(output.getNet())
            else:
                sinks.append(iterm)
        sinks += [bterm for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return sinks


def is_scan_input(sink):
    return not is_port(sink) and sink.getMTerm().getName() == "SI"


def walk_chain(net, output, seen):
    # Flops from a scan_in net to the port named output, adding each to
    # seen. The failure is None for a whole chain.
    members = []
    while True:
        step = [sink for sink in sinks_through_buffers(net)
                if is_port(sink) and sink.getName() == output or is_scan_input(sink)]
        if len(step) != 1:
            return members, f"forks or breaks after {len(members)} flops"
        if is_port(step[0]):
            return members, None
        inst = step[0].getInst()
        if inst.getName() in seen:
            return members, f"meets {inst.getName()} twice"
        seen.add(inst.getName())
        members.append(inst)
        net = inst.findITerm("QN").getNet()
