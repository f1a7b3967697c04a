#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py
# Shift simulation through every scan chain
# ------------------------------------------------------------------
"""Usage: scan_shift.py LEVEL DATABASE [PARTITION_DATABASE ...]

Writes the netlist of DATABASE, and of each partition database for the
top, traces every chain from scan_in to scan_out through the flat
netlist, and shifts a pseudo-random sequence through all of them in
Icarus. It fails unless every scan_out repeats its own scan_in exactly
the traced length later, with the traced inversion, every scan flop is
on one chain, and the flops of each chain inside a level match that
level's scan_chains.rpt.
"""

import os
import pathlib
import re
import subprocess
import sys

if len(sys.argv) < 3:
    sys.exit("usage: scan_shift.py LEVEL DATABASE [PARTITION_DATABASE ...]")
level, database = sys.argv[1], pathlib.Path(sys.argv[2])
partition_databases = [pathlib.Path(path) for path in sys.argv[3:]]
work = pathlib.Path(os.environ.get("SCAN_SHIFT_DIR", f"build/sim/scan_{level}"))
work.mkdir(parents=True, exist_ok=True)
kit = pathlib.Path(subprocess.run(["sh", "-c", "echo $FLOW_HOME"], capture_output=True, text=True).stdout.strip())
cells = kit / "platforms/asap7/verilog/stdcell"


def fail(message):
    sys.exit(f"FAIL: {message}")


# ==================================================================
# Netlists
# ==================================================================
# Taps and fill have no function, so they are left out
def write_netlist(source):
    netlist = work / f"{source.parent.name}.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {source}\n"
                      f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {netlist}\n")
    written = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                             capture_output=True, text=True)
    if written.returncode != 0 or not netlist.exists():
        print(written.stdout[-2000:] + written.stderr[-2000:])
        fail(f"no netlist from {source}")
    return netlist


netlists = [write_netlist(path) for path in partition_databases] + [write_netlist(database)]
text = "".join(path.read_text() for path in netlists)

# ==================================================================
# Netlist reader
# ==================================================================
# Enough Verilog for the netlists that OpenROAD writes: ports, assigns
# and instances with named pins, bit selects and concatenations.
token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|\d+'[bBhH][0-9a-fA-FxXzZ]+|[{},]")


def bits(expression, widths):
    found = []
    for word in token.findall(expression):
        if word in "{},":
            continue
        if "'" in word:
            size, value = word.split("'")
            found += ["1'b" + bit for bit in format(int(value[1:], 2 if value[0] in "bB" else 16), f"0{size}b")]
            continue
        name = word[1:] if word.startswith("\\") else word
        select = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", name)
        if select:
            high, low = int(select[2]), int(select[3])
            step = -1 if high >= low else 1
            found += [f"{select[1]}[{index}]" for index in range(high, low + step, step)]
        elif name in widths:
            found += [f"{name}[{index}]" for index in widths[name]]
        else:
            found.append(name)
    return found


modules = {}
for match in re.finditer(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
    name, body = match[1], match[2]
    module = {"ports": [], "widths": {}, "assigns": [], "instances": []}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        declared = re.fullmatch(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement)
        if declared:
            direction, high, low, names = declared.groups()
            for port in names.split(","):
                port = port.strip().lstrip("\\")
                if high is not None:
                    high_bit, low_bit = int(high), int(low)
                    step = -1 if high_bit >= low_bit else 1
                    module["widths"][port] = list(range(high_bit, low_bit + step, step))
                if direction != "wire":
                    module["ports"].append((direction, port))
            continue
        assigned = re.fullmatch(r"assign (.+?) = (.+)", statement)
        if assigned:
            module["assigns"].append(assigned.groups())
            continue
        instance = re.fullmatch(r"(\S+) (\\\S+|\S+) \((.*)\)", statement)
        if instance:
            master, inst, pins = instance.groups()
            connections = dict(re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", pins))
            module["instances"].append((master, inst.lstrip("\\"), connections))
    modules[name] = module
if level not in modules:
    fail(f"no module {level} in the netlists")

# ==================================================================
# Flat connectivity
# ==================================================================
parent = {}


def find(net):
    parent.setdefault(net, net)
    while parent[net] != net:
        parent[net] = parent[parent[net]]
        net = parent[net]
    return net


def join(first, second):
    parent[find(first)] = find(second)


leaves = []      # (path, master, {pin: flat net})
boundary = {}    # flat net of a partition port bit: (path, port bit)


def flatten(name, path, port_nets):
    module = modules[name]
    widths = module["widths"]

    def flat(net):
        if net.startswith("1'b"):
            return net
        return port_nets.get(net) or (f"{path}/{net}" if path else net)

    for left, right in module["assigns"]:
        for target, value in zip(bits(left, widths), bits(right, widths)):
            join(flat(target), flat(value))
    for master, inst, connections in module["instances"]:
        child = f"{path}/{inst}" if path else inst
        if master in modules:
            child_ports = {}
            for port, expression in connections.items():
                names = [f"{port}[{index}]" for index in modules[master]["widths"].get(port, [])] or [port]
                for port_bit, net in zip(names, bits(expression, widths)):
                    child_ports[port_bit] = flat(net)
                    boundary[flat(net)] = (child, port_bit)
            flatten(master, child, child_ports)
        else:
            pins = {}
            for pin, expression in connections.items():
                found = bits(expression, widths)
                if found:
                    pins[pin] = flat(found[0])
            leaves.append((child, master, pins))


flatten(level, "", {})
boundary = {find(net): place for net, place in boundary.items()}

outputs = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
loads = {}
for path, master, pins in leaves:
    for pin, net in pins.items():
        pins[pin] = find(net)
        if pin not in outputs:
            loads.setdefault(pins[pin], []).append((path, master, pin))
leaf_pins = {path: pins for path, master, pins in leaves}

# ==================================================================
# Chains
# ==================================================================
# From each scan_in the chain passes buffers and inverters, the SI pin
# of every scan flop and the D pin of a plain flop (a pipeline stage),
# until it meets a scan_out.
chain_count = len(modules[level]["widths"].get("scan_in", []))
if chain_count == 0:
    fail(f"{level} has no scan_in bus")
scan_flop = re.compile(r"SDFH")
plain_flop = re.compile(r"DFF")
repeater = re.compile(r"(BUF|HB\d|INV|CKINV)")
scan_outputs = {find(f"scan_out[{index}]"): index for index in range(chain_count)}
entries = {}
for net, (path, port_bit) in boundary.items():
    entered = re.fullmatch(r"scan_in\[(\d+)\]", port_bit)
    if entered:
        entries[net] = (path, int(entered[1]))


# Stages reached from a net, and the partition chains entered on the way
def next_stages(net):
    stages = []
    entered = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in entries:
            entered.append(entries[current])
        if current in scan_outputs:
            stages.append(("port", scan_outputs[current], inverted))
        for path, master, pin in loads.get(current, []):
            if repeater.match(master) and pin == "A" and "Y" in leaf_pins[path]:
                pending.append((leaf_pins[path]["Y"], inverted ^ ("INV" in master)))
            elif (scan_flop.match(master) and pin == "SI") or (plain_flop.match(master) and pin == "D"):
                stages.append(("flop", path, inverted))
    return stages, entered


owner = {}
chains = []
for index in range(chain_count):
    net = find(f"scan_in[{index}]")
    flops = []
    partitions = []
    inverted = 0
    while True:
        stages, entered = next_stages(net)
        partitions += entered
        if len(stages) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            fail(f"chain {index} {'ends' if not stages else 'forks'} after {where} ({len(flops)} flops)")
        kind, place, flip = stages[0]
        inverted ^= flip
        if kind == "port":
            if place != index:
                fail(f"chain {index} leaves on scan_out[{place}]")
            break
        if place in owner:
            fail(f"chain {index} meets {place} of chain {owner[place]}")
        owner[place] = index
        flops.append(place)
        output = "QN" if "QN" in leaf_pins[place] else "Q"
        inverted ^= output == "QN"
        net = leaf_pins[place].get(output)
        if net is None:
            fail(f"chain {index} stops at {place}, whose {output} is open")
    chains.append((flops, inverted, partitions))

unchained = [path for path, master, pins in leaves if scan_flop.match(master) and path not in owner]
if unchained:
    fail(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")

# Flops of each chain inside each level against its stitch report. The
# top's own stage flops on a partition chain are in no report.
reports = {}
for source in [database] + partition_databases:
    report = source.parent / "scan_chains.rpt"
    if not report.exists():
        fail(f"{report} is missing")
    found = re.findall(r"^chain (\d+) (?:\w+ )?(\d+)$", report.read_text(), re.M)
    # A partition's folder bears its level's name; the top's may not
    name = level if source == database else source.parent.name
    reports[name] = {int(chain): int(length) for chain, length in found}
masters = {inst: master for master, inst, _ in modules[level]["instances"]}
for index, (flops, inverted, partitions) in enumerate(chains):
    stitched = [(level, "", index)] if not partitions else []
    stitched += [(masters[copy], copy, chain) for copy, chain in partitions]
    for master, copy, chain in stitched:
        count = sum(1 for flop in flops if (flop.startswith(copy + "/") if copy else "/" not in flop))
        expected = reports.get(master, {}).get(chain)
        if count != expected:
            fail(f"chain {index} holds {count} flops of {copy or level}, "
                 f"its scan_chains.rpt {expected} on chain {chain}")
print("chains: " + ", ".join(f"{index}:{len(flops)}" for index, (flops, _, _) in enumerate(chains)))

# ==================================================================
# Cell models
# ==================================================================
# The kit ships RVT models only, so each flavour gets a renamed copy, and
# cells without function get empty modules.
source = "".join(path.read_text() for path in sorted(cells.glob("asap7sc7p5t_*_RVT_*.v")))
flavours = sorted(set(re.findall(r"_ASAP7_75t_(\w+)\b", text)) - {"R"})
models = [source] + [source.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") for flavour in flavours]
defined = set(re.findall(r"^\s*module\s+(\w+)", "".join(models), re.M))
used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M))
models += [f"module {name};\nendmodule\n" for name in sorted(used - defined)]
(work / "cells.v").write_text("".join(models))

# ==================================================================
# Bench
# ==================================================================
# Clock, resets held, scan and test mode on; every other input floats
lengths = [len(flops) for flops, _, _ in chains]
inversions = [inverted for _, inverted, _ in chains]
longest = max(lengths)
ports = dict((port, direction) for direction, port in modules[level]["ports"])
held = {"clk": "clk", "rst_n": "1'b0", "ctl_rst_n": "1'b0", "test_mode": "1'b1", "scan_en": "1'b1",
        "scan_in": "scan_in", "scan_out": "scan_out"}
connections = ", ".join(f".{port}({value})" for port, value in held.items() if port in ports)
bench = work / "scan_shift_tb.sv"
bench.write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
    logic clk = 1'b0;
    logic [{chain_count - 1}:0] scan_in = '0;
    wire  [{chain_count - 1}:0] scan_out;
    logic [31:0] lfsr = 32'h1;
    logic [{chain_count - 1}:0] history [0:{longest + 200}];
    integer length [0:{chain_count - 1}] = '{{{", ".join(map(str, lengths))}}};
    logic inverted [0:{chain_count - 1}] = '{{{", ".join(map(str, inversions))}}};
    integer errors = 0;
    integer checked = 0;
    always #5 clk = ~clk;
    {level} dut ({connections});
    initial begin
        for (int cycle = 0; cycle <= {longest + 200}; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < {chain_count}; chain++) begin
                if (cycle >= length[chain] + 2) begin
                    checked = checked + 1;
                    if (scan_out[chain] !== (history[cycle - length[chain]][chain] ^ inverted[chain])) begin
                        if (errors < 8) $display("chain %0d cycle %0d: scan_out %b", chain, cycle, scan_out[chain]);
                        errors = errors + 1;
                    end
                end
            end
            for (int step = 0; step < {chain_count}; step++)
                lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
            scan_in = lfsr[{chain_count - 1}:0];
            history[cycle] = scan_in;
        end
        if (errors != 0 || checked == 0) $fatal(1, "SCAN FAIL {level}: %0d errors in %0d checks", errors, checked);
        $display("SCAN PASS {level}: {chain_count} chains of {min(lengths)} to {longest} flops, %0d checks", checked);
        $finish;
    end
endmodule
""")

# Memories and the sensor as the project's models
memories = ["tests/models/fakeram_256x128.sv", "views/fakeregfile_64x64.sv"]
if re.search(r"^\s*vt_sensor\s", text, re.M):
    memories += ["tb/hje_sensor_stim.sv", "tb/vt_sensor_model.sv"]
program = work / "scan_shift.vvp"
compiled = subprocess.run(["iverilog", "-g2012", "-o", str(program), "-s", "scan_shift_tb", *memories, str(bench),
                           *map(str, netlists), str(work / "cells.v")], capture_output=True, text=True)
if compiled.returncode != 0:
    print(compiled.stderr[-3000:])
    fail(f"the netlist of {level} did not compile")
run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True)
print(run.stdout.strip())
if run.returncode != 0 or f"SCAN PASS {level}" not in run.stdout:
    fail(f"scan shift of {level}")
