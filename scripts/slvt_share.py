# ------------------------------------------------------------------
# slvt_share.py
# SLVT share of the standard cells, against its limit
# ------------------------------------------------------------------

import argparse
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("odb_file")
parser.add_argument("--limit", type=float, default=28.0, help="largest share in percent")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb_file)

# Taps and fill are no logic, so they are left out of the count
cells = 0
slvt = 0
for inst in design.getBlock().getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    cells += 1
    if master.getName().endswith("_ASAP7_75t_SL"):
        slvt += 1

share = 100.0 * slvt / cells
verdict = "pass" if share <= arguments.limit else "FAIL"
print(f"slvt: {share:.1f}% ({slvt} of {cells} cells), limit {arguments.limit:.0f}%, {verdict}")
sys.exit(0 if verdict == "pass" else 1)
