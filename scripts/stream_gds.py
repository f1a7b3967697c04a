# ------------------------------------------------------------------
# stream_gds.py
# Final GDS from the routed DEF and cell layouts
# ------------------------------------------------------------------

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vt_flavours = ["L", "R", "SL"]
macro_masters = ["fakeram_256x128", "fakeregfile_64x64"]

# The SRAM macros and the sensor have no layout and stay empty cells
# (black boxes). A level with hardened blocks names their abstracts and
# layouts.
allow_empty = re.compile(r"fake.*|vt_sensor")
block_lefs = globals().get("block_lefs", "").split()
block_gds = globals().get("block_gds", "").split()

# ==================================================================
# DEF with the kit's LEF and layer map
# ==================================================================
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vt_flavours]
lef_files += [os.path.join(platform, "lef", f"{name}.lef") for name in macro_masters]
lef_files += block_lefs

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cell views from the DEF are replaced by the kit's layouts, vias kept
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

kit = pya.Layout()
for vt in vt_flavours:
    kit_gds = os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
    layout.read(kit_gds)
    kit.read(kit_gds)
kit_cells = {cell.name: cell for cell in kit.each_cell()}

# ==================================================================
# Hardened blocks
# ==================================================================
def drawing(cell):
    cell_layout = cell.layout()
    shapes = sorted((str(cell_layout.get_info(index)), str(shape))
                    for index in cell_layout.layer_indexes() for shape in cell.shapes(index).each())
    children = sorted((instance.cell.name, str(instance.cell_inst)) for instance in cell.each_inst())
    return shapes, children

# Every level names its generated vias after the rule and cut array alone
# (VIA45_1_2_58_58), so two levels can give one name different metal
# enclosures. A block's own cells are therefore prefixed with its name
# before its layout fills its empty cell. Kit cells and black boxes keep
# their names, so they must be drawn as in the kit or stay empty.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
block_stream = pya.SaveLayoutOptions()
block_stream.format = "GDS2"
block_cells = set()
conflicts = 0
for gds in block_gds:
    block = pya.Layout()
    block.read(gds)
    block_top = block.top_cell()
    block_cells.add(block_top.name)
    renamed = 0
    for cell in list(block.each_cell()):
        if cell.cell_index() == block_top.cell_index():
            continue
        if cell.name in kit_cells:
            if drawing(cell) != drawing(kit_cells[cell.name]):
                print(f"gds: {block_top.name} draws kit cell {cell.name} otherwise than the kit")
                conflicts += 1
        elif allow_empty.match(cell.name):
            if not cell.is_empty():
                print(f"gds: {block_top.name} draws black box {cell.name}")
                conflicts += 1
        else:
            prefixed = f"{block_top.name}_{cell.name}"
            if layout.has_cell(prefixed):
                print(f"gds: {prefixed} is already a cell of {design}")
                conflicts += 1
            block.rename_cell(cell.cell_index(), prefixed)
            renamed += 1
    layout.read_bytes(block.write_bytes(block_stream), block_options)
    print(f"gds: {block_top.name} from {gds}, {renamed} own cells prefixed")
if conflicts:
    sys.exit(1)

# The DEF reader takes a flipped block's DEF location as its origin, as
# if the block had no width. Each block instance is moved so that its
# lower-left corner stands where the DEF places it.
def_text = open(def_file).read()
def_units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text).group(1))
corners = set()
for match in re.finditer(r"-\s+\S+\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text):
    corners.add((match.group(1), round(int(match.group(2)) / def_units, 3),
                 round(int(match.group(3)) / def_units, 3)))
for instance in list(top.each_inst()):
    origin = instance.dcplx_trans.disp
    if (instance.cell.name, round(origin.x, 3), round(origin.y, 3)) not in corners:
        continue
    if instance.cell.name not in block_cells:
        continue
    box = instance.dbbox()
    if abs(box.left - origin.x) > 0.0005 or abs(box.bottom - origin.y) > 0.0005:
        instance.transform(pya.DTrans(origin.x - box.left, origin.y - box.bottom))
        print(f"gds: {instance.cell.name} from x {box.left:.3f} to {origin.x:.3f} um")

# ==================================================================
# Checks and write
# ==================================================================
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(layout.cell(design))

errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

output.write(gds_file)
print(f"gds: {gds_file} with {sum(1 for _ in output.each_cell())} cells")
