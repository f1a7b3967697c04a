#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_sensor.py
# Static drop at the sensor and across the levels
# ------------------------------------------------------------------
"""Usage: ir_sensor.py REPORT [--partition 'PATTERN=REPORT_JSON' ...]

REPORT is the drop report of the top (flow/ir_top.tcl). Each partition
pattern names the partition copies and the report.json of the
partition's own sign-off run.
"""

import argparse
import fnmatch
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--sensor", default="u_sensor")
parser.add_argument("--sensor-limit", type=float, default=2.0, help="percent a rail")
parser.add_argument("--rail-limit", type=float, default=3.0, help="percent a rail, levels added")
parser.add_argument("--partition", action="append", default=[], metavar="PATTERN=REPORT_JSON")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"ir_sensor: FAIL, {message}")


# ==================================================================
# Top report
# ==================================================================
try:
    lines = open(arguments.report).read().splitlines()
except OSError as error:
    fail(str(error))

row = re.compile(r"(VDD|VSS)\s+(worst|partition|sensor)\s+(\S+)\s+(\S+)\s+(\S+)")
drops = {}
supply = None
for number, line in enumerate(lines, start=1):
    text = line.strip()
    if not text or text.startswith("#") or text.startswith("net "):
        continue
    if re.match(r"(supply|macros|cells)\s", text):
        if text.startswith("supply"):
            supply = float(text.split()[1])
        continue
    match = row.fullmatch(text)
    try:
        percent = float(match[5])
    except (TypeError, ValueError):
        fail(f"{arguments.report} line {number} can't be read: {text}")
    if percent != percent:
        fail(f"{arguments.report} line {number} has no drop: {text}")
    drops[(match[1], match[2], match[3])] = percent
if supply is None:
    fail(f"{arguments.report} gives no supply")

# ==================================================================
# Sensor
# ==================================================================
failures = []
for rail in ("VDD", "VSS"):
    percent = drops.get((rail, "sensor", arguments.sensor))
    if percent is None:
        failures.append(f"no {rail} drop at {arguments.sensor}")
        continue
    verdict = "pass" if percent <= arguments.sensor_limit else "FAIL"
    print(f"ir_sensor: {arguments.sensor} {rail} {percent:.3f}% ({percent * supply * 10:.2f} mV), "
          f"limit {arguments.sensor_limit:.1f}%, {verdict}")
    if verdict != "pass":
        failures.append(f"{arguments.sensor} {rail} drop {percent:.3f}%")

# ==================================================================
# Levels added
# ==================================================================
# A partition's cells see the top's drop at its supply pins and its
# own drop below them
for entry in arguments.partition:
    pattern, _, report = entry.partition("=")
    try:
        own = float(json.load(open(report))["figures"]["ir_drop_pct"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        failures.append(f"no ir_drop_pct in {report} ({error})")
        continue
    for rail in ("VDD", "VSS"):
        copies = sorted((name, percent) for (net, place, name), percent in drops.items()
                        if net == rail and place == "partition" and fnmatch.fnmatchcase(name, pattern))
        if not copies:
            failures.append(f"no {rail} drop at {pattern}")
        for name, percent in copies:
            total = percent + own
            verdict = "pass" if total <= arguments.rail_limit else "FAIL"
            print(f"ir_sensor: {name} {rail} {percent:.3f}% at its pins + {own:.3f}% own "
                  f"= {total:.3f}%, limit {arguments.rail_limit:.1f}%, {verdict}")
            if verdict != "pass":
                failures.append(f"{name} {rail} drop {total:.3f}%")

if failures:
    fail("; ".join(failures))
print("ir_sensor: pass")
