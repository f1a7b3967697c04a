#!/usr/bin/env python3
# ------------------------------------------------------------------
# flat_spef.py
# One parasitic file for the flat timing of every level
# ------------------------------------------------------------------
"""Merge the top's SPEF and each partition copy's SPEF into one file.

Each level is extracted on its own database, so a net that crosses a
partition's boundary has two pieces: the top's wire up to the
partition's pin, and the partition's wire from its port to its cells.
Read apart, with each partition's file under its instance path, sta
kept neither piece whole: a port node is a hierarchical pin in the flat
netlist, so the resistors and capacitors on it were dropped, and the
top's piece did not reach a driver inside the partition. On the run 15
database the dispatch output lane_req_key[110] timed with 3.2 fF of
wire where its two pieces hold 1.1 and 6.2 fF.

Here every such net becomes one D_NET under the top net's name, whose
nodes are the nodes of all its pieces, and the partition's port node
and the top's node on the partition pin are one node. Every other net of a
partition copy keeps its own D_NET under the copy's path.

Usage: flat_spef.py OUT TOP.spef LEVEL=LEVEL.spef ...
The instances of each partition level are found in the top's SPEF by
the cell name on their pins. Any line that is not understood stops
the script with an error.
"""

import os
import sys

SECTIONS = ("*CONN", "*CAP", "*RES")


class SpefError(Exception):
    pass


def parse(path):
    """Header lines, name map, ports and nets of a SPEF file."""
    header, name_map, ports, nets = [], {}, [], []
    part = "header"
    net = None
    section = None
    with open(path) as channel:
        for number, raw in enumerate(channel, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            where = f"{path}:{number}"
            if part == "header":
                if line == "*NAME_MAP":
                    part = "map"
                elif line == "*PORTS":
                    part = "ports"
                elif line.startswith("*D_NET"):
                    part = "nets"
                else:
                    header.append(line)
                    continue
                if part != "nets":
                    continue
            if part == "map":
                if line == "*PORTS":
                    part = "ports"
                    continue
                if line.startswith("*D_NET"):
                    part = "nets"
                else:
                    fields = line.split(None, 1)
                    if len(fields) != 2 or not fields[0].startswith("*"):
                        raise SpefError(f"{where}: unparsed name map line '{line}'")
                    name_map[fields[0]] = fields[1]
                    continue
            if part == "ports":
                if line.startswith("*D_NET"):
                    part = "nets"
                else:
                    fields = line.split()
                    if len(fields) < 2:
                        raise SpefError(f"{where}: unparsed port line '{line}'")
                    ports.append(fields)
                    continue
            # Nets
            if line.startswith("*D_NET"):
                if net is not None:
                    raise SpefError(f"{where}: D_NET inside another")
                fields = line.split()
                if len(fields) != 3:
                    raise SpefError(f"{where}: unparsed D_NET line '{line}'")
                try:
                    total = float(fields[2])
                except ValueError:
                    raise SpefError(f"{where}: no total in '{line}'") from None
                net = {"name": fields[1], "cap": total,
                       "*CONN": [], "*CAP": [], "*RES": []}
                section = None
            elif line in SECTIONS:
                if net is None:
                    raise SpefError(f"{where}: {line} outside a net")
                section = line
            elif line == "*END":
                if net is None:
                    raise SpefError(f"{where}: *END outside a net")
                nets.append(net)
                net = None
                section = None
            else:
                if net is None or section is None:
                    raise SpefError(f"{where}: unparsed line '{line}'")
                fields = line.split()
                if section == "*CONN":
                    if fields[0] not in ("*I", "*P") or len(fields) < 3:
                        raise SpefError(f"{where}: unparsed connection '{line}'")
                elif section == "*CAP":
                    if len(fields) not in (3, 4):
                        raise SpefError(f"{where}: unparsed capacitor '{line}'")
                elif len(fields) != 4:
                    raise SpefError(f"{where}: unparsed resistor '{line}'")
                if section != "*CONN":
                    try:
                        float(fields[-1])
                    except ValueError:
                        raise SpefError(f"{where}: no value in '{line}'") from None
                net[section].append(fields)
    if net is not None:
        raise SpefError(f"{path}: last net has no *END")
    if not nets:
        raise SpefError(f"{path}: no D_NET")
    return header, name_map, ports, nets


class Level:
    """A parsed SPEF with its names resolved."""

    def __init__(self, path):
        self.path = path
        self.header, self.name_map, self.ports, raw_nets = parse(path)
        self.nets = {}
        for net in raw_nets:
            name = self.resolve(net["name"])
            if name in self.nets:
                raise SpefError(f"{path}: net {name} twice")
            net["name"] = name
            self.nets[name] = net
        # Port nets: the D_NET whose connections hold the port
        self.port_net = {}
        for name, net in self.nets.items():
            for fields in net["*CONN"]:
                if fields[0] == "*P":
                    self.port_net[self.resolve(fields[1])] = name

    def resolve(self, token):
        """Full name of a token, with a mapped prefix expanded."""
        if token.startswith("*"):
            head, sep, tail = token.partition(":")
            if head not in self.name_map:
                raise SpefError(f"{self.path}: {head} is not in the name map")
            return self.name_map[head] + sep + tail
        return token

    def node(self, token):
        """('internal', net, index), ('pin', instance, pin) or ('port', name)."""
        name = self.resolve(token)
        head, sep, tail = name.rpartition(":")
        if sep:
            if tail.isdigit() and head in self.nets:
                return ("internal", head, int(tail))
            return ("pin", head, tail)
        return ("port", name)


def merge(out_path, top_path, partition_paths):
    top = Level(top_path)
    levels = {level: Level(path) for level, path in partition_paths.items()}

    # Partition copies: instances whose pins name a partition cell
    copies = {}
    for net in top.nets.values():
        for fields in net["*CONN"]:
            if fields[0] == "*I" and "*D" in fields:
                cell = fields[fields.index("*D") + 1]
                if cell in levels:
                    kind, instance, _ = top.node(fields[1])
                    if kind != "pin":
                        raise SpefError(f"{top_path}: {fields[1]} on {cell} is no pin")
                    copies[instance] = cell
    missing = set(levels) - set(copies.values())
    if missing:
        raise SpefError(f"{top_path}: no instance of {', '.join(sorted(missing))}")

    # Pieces of every net that crosses a partition pin: the top's net
    # and the port nets of the copies on it. A piece is (source, net),
    # where source is "" for the top or the copy's path.
    group_of = {}      # (source, net) -> group key (the top net)
    pieces = {}        # group key -> list of (source, net)
    junction = {}      # (copy, port) -> group key
    for name, net in top.nets.items():
        members = [("", name)]
        for fields in net["*CONN"]:
            if fields[0] != "*I":
                continue
            kind, instance, pin = top.node(fields[1])
            if kind == "pin" and instance in copies:
                level = levels[copies[instance]]
                if pin not in level.port_net:
                    raise SpefError(f"{level.path}: no net on the port {pin} of {instance}")
                members.append((instance, level.port_net[pin]))
                junction[(instance, pin)] = name
        if len(members) > 1:
            pieces[name] = members
            for member in members:
                group_of[member] = name

    def source_level(source):
        return top if source == "" else levels[copies[source]]

    def prefixed(source, name):
        return name if source == "" else f"{source}/{name}"

    # Each merged net takes the top net's name, since sta keeps a
    # hierarchical net's parasitics on its highest net (a merged net
    # named after its driver's net inside a partition read as no wire)
    merged_name = {}
    offsets = {}
    for key, members in pieces.items():
        for index, member in enumerate(members):
            offsets[member] = index * 10_000_000
        merged_name[key] = key

    # Nodes of the junctions, past every piece's range
    junction_node = {}
    junction_count = {}
    for (copy, port), key in junction.items():
        count = junction_count.get(key, 0)
        junction_count[key] = count + 1
        junction_node[(copy, port)] = f"{merged_name[key]}:{900_000_000 + count}"

    def rename(source, token):
        level = source_level(source)
        kind, *rest = level.node(token)
        if kind == "internal":
            net_name, index = rest
            group = group_of.get((source, net_name))
            if group is None:
                return f"{prefixed(source, net_name)}:{index}"
            return f"{merged_name[group]}:{offsets[(source, net_name)] + index}"
        if kind == "pin":
            instance, pin = rest
            if source == "" and instance in copies:
                if (instance, pin) not in junction_node:
                    raise SpefError(f"{top_path}: pin {instance}:{pin} on no net")
                return junction_node[(instance, pin)]
            return f"{prefixed(source, instance)}:{pin}"
        (port,) = rest
        if source == "":
            return port
        if (source, port) in junction_node:
            return junction_node[(source, port)]
        # A partition port on no top net: its node stays inside its net
        net_name = level.port_net.get(port)
        if net_name is None:
            raise SpefError(f"{level.path}: node {port} is no net, pin or port")
        return f"{source}/{net_name}:{950_000_000}"

    def connections(source, net):
        kept = []
        for fields in net["*CONN"]:
            if fields[0] == "*P":
                if source != "":
                    continue
                kept.append(" ".join(fields))
                continue
            kind, instance, pin = source_level(source).node(fields[1])
            if source == "" and instance in copies:
                continue
            kept.append(" ".join(["*I", rename(source, fields[1])] + fields[2:]))
        return kept

    def elements(source, net):
        caps, resistors = [], []
        for fields in net["*CAP"]:
            nodes = [rename(source, token) for token in fields[1:-1]]
            caps.append(" ".join(nodes + [fields[-1]]))
        for fields in net["*RES"]:
            resistors.append(" ".join([rename(source, fields[1]), rename(source, fields[2]), fields[3]]))
        return caps, resistors

    counts = {"nets": 0, "merged": 0}
    with open(out_path + ".tmp", "w") as out:
        for line in top.header:
            out.write(line + "\n")
        out.write("\n*PORTS\n")
        for fields in top.ports:
            out.write(" ".join([top.resolve(fields[0])] + fields[1:]) + "\n")
        out.write("\n")

        def write_net(name, total, conns, caps, resistors):
            out.write(f"*D_NET {name} {total:g}\n*CONN\n")
            out.write("".join(line + "\n" for line in conns))
            out.write("*CAP\n")
            out.write("".join(f"{i} {line}\n" for i, line in enumerate(caps, 1)))
            out.write("*RES\n")
            out.write("".join(f"{i} {line}\n" for i, line in enumerate(resistors, 1)))
            out.write("*END\n\n")
            counts["nets"] += 1

        for name, net in top.nets.items():
            if ("", name) in group_of:
                continue
            caps, resistors = elements("", net)
            write_net(name, net["cap"], connections("", net), caps, resistors)
        for key, members in pieces.items():
            total, conns, caps, resistors = 0.0, [], [], []
            for source, net_name in members:
                net = source_level(source).nets[net_name]
                total += net["cap"]
                conns += connections(source, net)
                more_caps, more_resistors = elements(source, net)
                caps += more_caps
                resistors += more_resistors
            write_net(merged_name[key], total, conns, caps, resistors)
            counts["merged"] += 1
        for copy, cell in sorted(copies.items()):
            level = levels[cell]
            for name, net in level.nets.items():
                if (copy, name) in group_of:
                    continue
                caps, resistors = elements(copy, net)
                write_net(prefixed(copy, name), net["cap"], connections(copy, net), caps, resistors)
    os.replace(out_path + ".tmp", out_path)
    print(f"flat_spef: {counts['nets']} nets, {counts['merged']} of them joined across "
          f"{len(junction)} partition pins of {len(copies)} copies")


def main(argv):
    if len(argv) < 4:
        print(__doc__)
        return 2
    partitions = {}
    for argument in argv[3:]:
        level, sep, path = argument.partition("=")
        if not sep:
            print(f"flat_spef: argument '{argument}' is not LEVEL=FILE")
            return 2
        partitions[level] = path
    try:
        merge(argv[1], argv[2], partitions)
    except (SpefError, OSError, ValueError) as error:
        print(f"flat_spef: error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
