#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_cone.py
# Fan-in cones of the points that an ECO changes
# ------------------------------------------------------------------
"""Cut the fan-in cones of the changed points out of the new netlist.

The new netlist (Yosys JSON, cells with their port directions) is walked
back from each changed point through combinational cells. A register, a
macro or a primary input ends the walk, and becomes an input of the cone
under a name that says where the base layout has the same signal: the
register's or macro's instance and output pin, or the port. A changed
point is an output port or a register's data pin.

Writes the cone as a structural Verilog module of the kit's cells and a
JSON file of its inputs and outputs.
"""

import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CONSTANT = {"TIEHIx1_ASAP7_75t_L": 1, "TIELOx1_ASAP7_75t_L": 0}


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="new netlist as Yosys JSON")
    parser.add_argument("verilog", help="cone module to write")
    parser.add_argument("interface", help="JSON of the cone's inputs and outputs to write")
    parser.add_argument("points", nargs="+", help="PORT[BIT] or INSTANCE/PIN")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"eco cone: {len(tops)} top modules in {args.netlist}")
    module = design["modules"][tops[0]]

    # Drivers of every bit
    drivers = {}
    for port, entry in module["ports"].items():
        if entry["direction"] == "input":
            for index, bit in enumerate(entry["bits"]):
                suffix = f"[{index}]" if len(entry["bits"]) > 1 else ""
                drivers[bit] = ("port", port + suffix, None)
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"eco cone: cell {name} ({cell['type']}) has no port directions")
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                for bit in bits:
                    drivers[bit] = ("cell", name, pin)

    # Bits of the changed points
    starts = []
    for point in args.points:
        match = re.fullmatch(r"([^/\[]+)(?:\[(\d+)\])?", point)
        if "/" in point:
            instance, pin = point.rsplit("/", 1)
            cell = module["cells"].get(instance)
            if cell is None or pin not in cell["connections"]:
                sys.exit(f"eco cone: no pin {point} in the new netlist")
            starts.append((point, cell["connections"][pin][0]))
        elif match and match.group(1) in module["ports"]:
            bits = module["ports"][match.group(1)]["bits"]
            index = int(match.group(2) or 0)
            if index >= len(bits):
                sys.exit(f"eco cone: no bit {point} in the new netlist")
            starts.append((point, bits[index]))
        else:
            sys.exit(f"eco cone: no point {point} in the new netlist")

    # Walk back to registers, macros and inputs
    cone_cells = {}
    inputs = {}
    constants = {}
    pending = [bit for _, bit in starts]
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in ("0", "1"):
            constants[bit] = int(bit)
            continue
        if bit not in drivers:
            sys.exit(f"eco cone: bit {bit} has no driver")
        kind, name, pin = drivers[bit]
        if kind == "port":
            inputs[bit] = {"kind": "port", "name": name}
            continue
        cell = module["cells"][name]
        cell_type = cell["type"]
        if cell_type in CONSTANT:
            constants[bit] = CONSTANT[cell_type]
            continue
        if SEQUENTIAL.match(cell_type) or not cell_type.endswith(("_L", "_R", "_SL")):
            inputs[bit] = {"kind": "pin", "name": f"{name}/{pin}", "type": cell_type}
            continue
        cone_cells[name] = cell
        for cell_pin, bits in cell["connections"].items():
            if cell["port_directions"][cell_pin] == "input":
                pending.extend(bits)

    # Module text
    def signal(bit):
        if bit in constants:
            return f"1'b{constants[bit]}"
        if bit in inputs:
            return f"in_{bit}"
        return f"n_{bit}"

    lines = ["module eco_cone ("]
    ports = [f"    input  in_{bit}" for bit in sorted(inputs)]
    ports += [f"    output out_{index}" for index in range(len(starts))]
    lines.append(",\n".join(ports))
    lines.append(");")
    wires = sorted({bit for cell in cone_cells.values() for bits in cell["connections"].values()
                    for bit in bits if bit not in inputs and bit not in constants})
    for bit in wires:
        lines.append(f"    wire n_{bit};")
    for name, cell in sorted(cone_cells.items()):
        pins = ", ".join(f".{pin}({signal(bits[0])})" for pin, bits in sorted(cell["connections"].items()))
        lines.append(f"    {cell['type']} {verilog_name(name)}({pins});")
    for index, (_, bit) in enumerate(starts):
        lines.append(f"    assign out_{index} = {signal(bit)};")
    lines.append("endmodule")
    with open(args.verilog, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    interface = {
        "inputs": {f"in_{bit}": entry for bit, entry in sorted(inputs.items())},
        "outputs": {f"out_{index}": point for index, (point, _) in enumerate(starts)},
    }
    with open(args.interface, "w") as stream:
        json.dump(interface, stream, indent=1)
    registers = len({entry["name"].rsplit("/", 1)[0] for entry in inputs.values() if entry["kind"] == "pin"})
    print(f"eco cone: {len(starts)} points, {len(cone_cells)} cells of the new netlist, {len(inputs)} inputs "
          f"({registers} register or macro pins, {len(inputs) - registers} ports)")


if __name__ == "__main__":
    main()
