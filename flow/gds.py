# ============================================================================
# gds.py  GDS of the routed block from its DEF
# ============================================================================
# Run as: klayout -zz -r flow/gds.py -rd def=DEF -rd platform=DIR -rd out=GDS
# The DEF is read with the platform's layer map. Cells stay instances of the
# kit's cell layouts, which replace the empty cells that the DEF reader makes
# for each LEF macro. The SRAM has no layout and stays an empty cell.
import glob
import os
import sys

import klayout.db as db

def_file = globals()["def"]
platform = globals()["platform"]
out = globals()["out"]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
    os.path.join(platform, "lef", "fakeram_256x64.lef")]
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Kit cell layouts into the empty macro cells of the same names
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
if not cell_gds:
    sys.exit(f"gds.py: no cell layouts in {platform}/gds")
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cell_gds:
    layout.read(path, merge)

# Every placed cell but the SRAM must have a layout now
empty = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        empty.add(cell.name)
if empty:
    sys.exit(f"gds.py: cells without a layout: {' '.join(sorted(empty)[:10])}")

# Only the top cell and the cells below it are written, not the unused
# rest of the kit's libraries
save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"gds.py: wrote {out} with {len(cell_gds)} cell libraries")
