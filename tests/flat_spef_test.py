#!/usr/bin/env python3
# ------------------------------------------------------------------
# flat_spef_test.py
# Checks of scripts/flat_spef.py on small hand-written SPEF files
# ------------------------------------------------------------------
"""Merges tests/cases/flat_spef_top.spef with one copy of
tests/cases/flat_spef_part.spef and checks the joined nets, then
checks that two bad inputs, each a copy of a case with one line
changed, stop the script with an error."""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "flat_spef.py")
CASES = os.path.join(ROOT, "tests", "cases")


def run(out, top, part):
    return subprocess.run([sys.executable, SCRIPT, out, top, "part=" + part],
                          capture_output=True, text=True)


def variant(folder, case, old, new):
    """A copy of a case with one line changed, as a bad input."""
    with open(os.path.join(CASES, case)) as channel:
        text = channel.read()
    if text.count(old) != 1:
        raise SystemExit(f"flat_spef_test: '{old}' is not once in {case}")
    path = os.path.join(folder, "bad_" + case)
    with open(path, "w") as channel:
        channel.write(text.replace(old, new))
    return path


def nets(path):
    found = {}
    name = None
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*D_NET":
                name = fields[1]
                found[name] = {"total": float(fields[2]), "lines": []}
            elif fields[0] == "*END":
                name = None
            elif name is not None:
                found[name]["lines"].append(" ".join(fields))
    return found


def main():
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)

    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "flat.spef")
        top_case = os.path.join(CASES, "flat_spef_top.spef")
        part_case = os.path.join(CASES, "flat_spef_part.spef")
        result = run(out, top_case, part_case)
        expect(result.returncode == 0, f"good input: exit {result.returncode}: {result.stdout}")
        if result.returncode == 0:
            merged = nets(out)
            expect(sorted(merged) == ["n_cross", "n_top", "u_part/inner"],
                   f"nets {sorted(merged)}")
            cross = merged.get("n_cross", {"total": 0, "lines": []})
            lines = cross["lines"]
            expect(abs(cross["total"] - 0.005) < 1e-12, f"n_cross total {cross['total']}")
            expect("*I u_part/drv:Y O *D INVx1" in lines, "n_cross lacks the partition's driver")
            expect("*I reg_q:D I *D DFF" in lines, "n_cross lacks the top's load")
            conns = sorted(line for line in lines if line.startswith(("*I", "*P")))
            expect(conns == ["*I reg_q:D I *D DFF", "*I u_part/drv:Y O *D INVx1"],
                   f"n_cross connects more than its driver and load: {conns}")
            # Both pieces meet at one node, and every resistor is kept
            expect("1 n_cross:900000000 n_cross:1 10" in lines, "top resistor not on the junction")
            expect("4 n_cross:10000001 n_cross:900000000 40" in lines,
                   "partition resistor not on the junction")
            expect("3 u_part/drv:Y n_cross:10000001 30" in lines, "partition resistor renamed wrongly")
            expect(sum(1 for line in lines if line[0].isdigit()) == 10,
                   f"n_cross has not the 6 capacitors and 4 resistors of its pieces: {lines}")
            top = merged.get("n_top", {"lines": []})["lines"]
            expect("*P in_a I" in top, "n_top lost its top port")
            expect("3 n_top:1 n_cross:1 0.0001" in top, "top coupling renamed wrongly")
            expect(any(line.endswith("u_part/sink:A 8") and "n_top:900000000" in line for line in top),
                   "partition input resistor not on the junction")
            inner = merged.get("u_part/inner", {"lines": []})["lines"]
            expect("2 u_part/inner:1 n_cross:900000000 0.0002" in inner,
                   "coupling to the port node not on the junction")

        # Bad inputs stop the script: a resistor without a value, and a
        # partition pin that the partition has no port net for
        bad_value = variant(folder, "flat_spef_part.spef", "2 *1:1 out 40", "2 *1:1 out forty")
        bad_pin = variant(folder, "flat_spef_top.spef", "*I *2:in I *D part", "*I *2:other I *D part")
        for top, part, text in ((top_case, bad_value, "no value"),
                                (bad_pin, part_case, "no net on the port")):
            result = run(os.path.join(folder, "bad.spef"), top, part)
            expect(result.returncode == 1 and text in result.stdout,
                   f"bad input {top} {part}: exit {result.returncode}: {result.stdout.strip()}")
            expect(not os.path.exists(os.path.join(folder, "bad.spef")),
                   f"bad input {top} {part} left an output")

    for failure in failures:
        print(f"flat_spef_test: FAIL {failure}")
    if failures:
        return 1
    print("flat_spef_test: pass, the joined nets and both bad inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
