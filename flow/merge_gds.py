#!/usr/bin/env python3
# Streams a DEF to GDS with the kit's cell layouts: merge_gds.py FINAL.def OUT.gds
import fnmatch
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
build = os.path.dirname(os.path.abspath(def_file))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
macros = ["fakeram_256x128", "fakeram7_64x28", "fakeregfile_128x64", "fakeregfile_64x64",
          "fakeregfile_32x46", "fakeram_256x64"]

# The platform's technology file carries the layer map. Its LEF paths count from the DEF's
# folder, so they are given here in full, or the vias would be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, name) for name in
                    ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                     "asap7sc7p5t_28_SL_1x_220121a.lef"]] + \
                   [os.path.join(build, "lef", m + ".lef") for m in macros]
# Every cell comes as an empty cell of its name, to be filled from the kit's GDS below.
config.macro_resolution_mode = 2
# The DEF is in nm, and the technology file's reader would scale it to a finer unit.
config.dbu = 0.001
options.lefdef_config = config

layout = db.Layout()
layout.dbu = 0.001
layout.read(def_file, options)
design = layout.top_cell()

cells = db.LoadLayoutOptions()
cells.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
for name in ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]:
    layout.read(os.path.join(platform, "gds", name), cells)

# The SRAMs have no layout in the kit and stay empty black boxes. Any other empty cell
# is a fault.
used = set(design.called_cells())
empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty()
               and not any(fnmatch.fnmatch(layout.cell(index).name, pattern) for pattern in macros))
if empty:
    sys.exit(f"merge_gds: cells without layout: {' '.join(empty[:10])}")

# Cells of the kit's GDS that the design does not use go.
layout.delete_cells([cell.cell_index() for cell in layout.each_cell()
                     if cell.cell_index() not in used and cell.cell_index() != design.cell_index()])

layout.write(gds_file)
print(f"merge_gds: wrote {gds_file}, top {design.name}, {len(used)} cells")
