# GDS of a level from its final DEF, with the platform's layer map, cells kept as instances
# Run as: klayout -b -r flow/stream.py -rd level=NAME -rd platform=DIR
import glob
import os
import sys

import pya

out = os.path.join("build", level)
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options

# LEF paths are given absolute: the platform's .lyt counts them from the
# DEF's folder, and a GDS streamed with a wrong path loses its vias with only
# a warning.
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", name + ".lef")
              for name in ("fakeram_256x128", "fakeram7_64x28", "fakeram7_64x256")]
gds_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
if level == "rce_top":
    lef_files.append(os.path.abspath("build/rce_bank/rce_bank.lef"))
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(out, "6_final.def"), options)
top = layout.cell(level)

# Cells from the DEF's abstracts are emptied and filled from the cells' own
# GDS. Vias the DEF defines keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files:
    layout.read(name)
if level == "rce_top":
    # The routed bank overwrites its abstract, and its copies of the kit's
    # cells and vias are the same by name.
    bank_options = pya.LoadLayoutOptions()
    bank_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read("build/rce_bank/6_final.gds", bank_options)

# Only the design's tree is written
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(level).copy_tree(top)

# fakeram macros ship no layout and stay empty black boxes
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print("stream: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print("stream: orphan cell %s" % cell.name)
        errors += 1
result.write(os.path.join(out, "6_final.gds"))
print("stream: %s written, %d cells, %d errors" % (os.path.join(out, "6_final.gds"), result.cells(), errors))
sys.exit(1 if errors else 0)
