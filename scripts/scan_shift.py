#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py
# Shift simulation through every scan chain
# ------------------------------------------------------------------
"""Usage: scan_shift.py LEVEL DATABASE

Writes the netlist of DATABASE, shifts a pseudo-random sequence through
each chain of scan_chains.rpt in Icarus, and fails unless every scan_out
repeats its scan_in exactly the chain's length later, inverted once for
each SDFH stage (the cells have only QN).
"""

import pathlib
import re
import subprocess
import sys

level, database = sys.argv[1], pathlib.Path(sys.argv[2])
build = pathlib.Path("build") / level
work = pathlib.Path("build/sim") / f"scan_{level}"
work.mkdir(parents=True, exist_ok=True)
kit = pathlib.Path(subprocess.run(["sh", "-c", "echo $FLOW_HOME"], capture_output=True, text=True).stdout.strip())
cells = kit / "platforms/asap7/verilog/stdcell"

# Chains as stitched
lengths = [int(match[2]) for match in re.finditer(r"^chain (\d+) (\d+)$", (build / "scan_chains.rpt").read_text(), re.M)]
if len(lengths) != 4:
    sys.exit(f"FAIL: {len(lengths)} chains in scan_chains.rpt, 4 expected")

# Netlist
netlist = work / f"{level}.v"
script = work / "write_netlist.tcl"
script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
               check=True, capture_output=True)

# Cell models
# The kit ships RVT models only, so each flavour gets a renamed copy, and
# cells without function (taps, fill, decap) get empty modules.
source = "".join(path.read_text() for path in sorted(cells.glob("asap7sc7p5t_*_RVT_*.v")))
flavours = sorted(set(re.findall(r"_ASAP7_75t_(\w+)\b", netlist.read_text())) - {"R"})
models = [source] + [source.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") for flavour in flavours]
defined = set(re.findall(r"^\s*module\s+(\w+)", "".join(models), re.M))
used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist.read_text(), re.M))
models += [f"module {name};\nendmodule\n" for name in sorted(used - defined)]
(work / "cells.v").write_text("".join(models))

# Bench
longest = max(lengths)
bench = work / "scan_shift_tb.sv"
bench.write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
    logic clk = 1'b0;
    logic [3:0] scan_in = 4'd0;
    wire  [3:0] scan_out;
    logic [31:0] lfsr = 32'h1;
    logic [3:0] history [0:{longest + 200}];
    integer length [0:3] = '{{{", ".join(map(str, lengths))}}};
    integer errors = 0;
    integer checked = 0;
    always #5 clk = ~clk;
    {level} dut (.clk(clk), .rst_n(1'b0), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));
    initial begin
        for (int cycle = 0; cycle <= {longest + 200}; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < 4; chain++) begin
                if (cycle >= length[chain] + 2) begin
                    checked = checked + 1;
                    if (scan_out[chain] !== (history[cycle - length[chain]][chain] ^ length[chain][0])) begin
                        if (errors < 8) $display("chain %0d cycle %0d: scan_out %b", chain, cycle, scan_out[chain]);
                        errors = errors + 1;
                    end
                end
            end
            lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
            scan_in = lfsr[3:0];
            history[cycle] = scan_in;
        end
        if (errors != 0 || checked == 0) $fatal(1, "SCAN FAIL {level}: %0d errors in %0d checks", errors, checked);
        $display("SCAN PASS {level}: chains of %0d, %0d, %0d and %0d flops, %0d checks",
                 length[0], length[1], length[2], length[3], checked);
        $finish;
    end
endmodule
""")

# Memories as the project's models
memories = ["tests/models/fakeram_256x128.sv", "views/fakeregfile_64x64.sv"]
program = work / "scan_shift.vvp"
compiled = subprocess.run(["iverilog", "-g2012", "-o", str(program), "-s", "scan_shift_tb", str(bench),
                           str(netlist), str(work / "cells.v"), *memories], capture_output=True, text=True)
if compiled.returncode != 0:
    print(compiled.stderr[-3000:])
    sys.exit(f"FAIL: the netlist of {level} did not compile")
run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True)
print(run.stdout.strip())
if run.returncode != 0 or f"SCAN PASS {level}" not in run.stdout:
    sys.exit(f"FAIL: scan shift of {level}")
