#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff.py
# Collects the hand-off folder and writes its manifest
# ------------------------------------------------------------------

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

LEVELS  = ("hje_lane", "hje_dispatch", "hje_top")
CORNERS = ("ss", "tt", "ff")
MODES   = {
    "hje_lane":     ("func", "shift"),
    "hje_dispatch": ("func", "shift"),
    "hje_top":      ("func", "shift", "capture"),
}

NOTES = """\
Liberty: each corner is written in an OpenROAD session of its own with only
that corner's libraries loaded, and with the clock port undriven. The top's
sessions read the partitions' models of the same corner. The SRAMs and the
sensor have a typical view only, which every corner reads.

SPEF: ASAP7 has one set of extraction rules, so the three files of a level
hold the same extraction, written under each corner's name.

SDC: each mode is read in a session on the level's final database with the SS
libraries and its extracted parasitics, and written back with write_sdc, so
that every port budget stands resolved against a register near the mean clock
arrival (-reference_pin). The reason for each exception stands in the source
file under constraints/, named on the first line of each SDC.

Netlists: written from the final databases with fill and taps removed. They
hold the scan chains. The top's netlist holds the partitions and the sensor
as instances.

GDS: the top holds both partitions' layouts. The SRAMs and the sensor have
no layout and stand as empty cells.

Sensor: its abstract, timing model and Verilog stub are written from its
datasheet and are estimates until the analog team's views replace them.
"""


def fail(message):
    sys.exit(f"handoff: {message}")


# ==================================================================
# Files of the folder and their sources
# ==================================================================
def sources(build, top):
    files = []
    for level in LEVELS:
        folder = top if level == "hje_top" else build / level
        views = folder / "views"
        files.append((f"gds/{level}.gds", folder / "final.gds"))
        files.append((f"lef/{level}.lef", views / f"{level}.lef"))
        for corner in CORNERS:
            files.append((f"lib/{level}_{corner}.lib", views / f"{level}_{corner}.lib"))
            files.append((f"spef/{level}_{corner}.spef", views / f"{level}_{corner}.spef"))
        files.append((f"verilog/{level}.v", views / f"{level}.v"))
    files.append(("lib/vt_sensor.lib", Path("views/vt_sensor.lib")))
    files.append(("verilog/vt_sensor.sv", Path("rtl/vt_sensor.sv")))
    return files


# ==================================================================
# Content checks
# ==================================================================
def check_lef(path, level):
    text = path.read_text()
    if not re.search(rf"^MACRO {level}\s*$", text, re.M):
        fail(f"{path}: no MACRO {level}")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", text, re.M | re.S)
        if not pin or f"USE {use}" not in pin.group(1) or "RECT" not in pin.group(1):
            fail(f"{path}: no {net} pin with USE {use} and a shape")
    signals = len(re.findall(r"USE SIGNAL", text))
    if not signals or "OBS" not in text:
        fail(f"{path}: {signals} signal pins, obstructions {'OBS' in text}")
    return signals


def check_netlist(path, level):
    text = path.read_text()
    module = re.search(rf"^module {level}\s*\((.*?)\);", text, re.M | re.S)
    if not module:
        fail(f"{path}: no module {level}")
    for port in ("scan_en", "scan_in", "scan_out"):
        if not re.search(rf"\b{port}\b", module.group(1)):
            fail(f"{path}: module {level} has no {port} port")


def check_liberty(path, level):
    if not re.search(rf"^\s*cell\s*\(\s*\"?{level}\"?\s*\)", path.read_text(), re.M):
        fail(f"{path}: no cell {level}")


# ==================================================================
# Manifest
# ==================================================================
def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_manifest(folder, rows):
    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    lines = ["Hokitika-HJE hand-off", "", f"Commit: {commit}"]
    if changes:
        lines.append(f"The tree had {len(changes)} uncommitted changes when this folder was built:")
        lines += [f"    {change}" for change in changes]
    else:
        lines.append("The tree was clean when this folder was built.")
    lines += ["", NOTES]

    width = max(len(name) for name, _ in rows)
    lines.append(f"{'File':<{width}}  {'Bytes':>11}  {'SHA-256':<64}  Source")
    for name, source in rows:
        path = folder / name
        lines.append(f"{name:<{width}}  {path.stat().st_size:>11}  {sha256(path)}  {source}")
    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--top", type=Path, default=Path("build/hje_top"), help="folder of the released top")
    arguments = parser.parse_args()
    folder = arguments.folder

    # Copies, after every source is found
    files = sources(arguments.build, arguments.top)
    missing = [str(source) for _, source in files if not source.is_file() or not source.stat().st_size]
    if missing:
        fail("missing or empty: " + " ".join(missing))
    rows = []
    for name, source in files:
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, folder / name)
        rows.append((name, str(source)))

    # Constraints written by the mode sessions, and the sensor's abstract
    for level in LEVELS:
        for mode in MODES[level]:
            name = f"sdc/{level}_{mode}.sdc"
            path = folder / name
            if not path.is_file() or "create_clock" not in path.read_text():
                fail(f"{path}: missing or without a clock")
            rows.append((name, f"write_sdc of constraints/{level}_{mode}.sdc"))
    if not (folder / "lef/vt_sensor.lef").is_file():
        fail(f"{folder}/lef/vt_sensor.lef: missing")
    rows.append(("lef/vt_sensor.lef", "views/vt_sensor_lef.py, from the datasheet"))

    # Contents
    for level in LEVELS:
        signals = check_lef(folder / f"lef/{level}.lef", level)
        check_netlist(folder / f"verilog/{level}.v", level)
        for corner in CORNERS:
            check_liberty(folder / f"lib/{level}_{corner}.lib", level)
        print(f"handoff: {level} LEF with {signals} signal pins, VDD and VSS, netlist with scan ports")
    check_lef(folder / "lef/vt_sensor.lef", "vt_sensor")

    rows.sort()
    write_manifest(folder, rows)
    print(f"handoff: {folder}/MANIFEST lists {len(rows)} files")


if __name__ == "__main__":
    main()
