# ============================================================================
# gds.py  GDS of the routed top with the lanes merged in
# ============================================================================
# Run as: klayout -zz -r flow/imd4/gds.py -rd def=DEF -rd platform=DIR
#         -rd lane_lef=LEF -rd lane_gds=GDS -rd out=GDS
# The DEF is read with the platform's layer map and the lane abstract. The
# kit's cell layouts and the lane's own GDS then replace the empty cells
# that the DEF reader makes for each LEF macro.
import glob
import os
import sys

import klayout.db as db

def_file = globals()["def"]
platform = globals()["platform"]
lane_lef = globals()["lane_lef"]
lane_gds = globals()["lane_gds"]
out = globals()["out"]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
    os.path.join(platform, "lef", "fakeram_256x64.lef"), os.path.abspath(lane_lef)]
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Kit cells and the lane's layout, with everything below it, into the empty
# cells of the same names
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
if not cell_gds:
    sys.exit(f"gds.py: no cell layouts in {platform}/gds")
for path in cell_gds + [lane_gds]:
    layout.read(path, merge)

# Every placed cell but the SRAM, which is an empty cell in the lane too,
# must have a layout now
empty = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        empty.add(cell.name)
if empty:
    sys.exit(f"gds.py: cells without a layout: {' '.join(sorted(empty)[:10])}")
lanes = [instance for instance in top.each_inst() if instance.cell.name == "imd4_lane"]
if not lanes or any(instance.cell.bbox().empty() for instance in lanes):
    sys.exit("gds.py: the lanes have no layout")

save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"gds.py: wrote {out} with {len(cell_gds)} cell libraries and {len(lanes)} lanes from {lane_gds}")
