#!/usr/bin/env python3
# Streams a routed DEF to GDS with the kit's cell layouts: merge_gds.py FINAL.def OUT.gds
import glob
import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
layout_dir = os.path.dirname(os.path.abspath(def_file))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# DEF header
design_name = None
def_units = None
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if words[:1] == ["DESIGN"]:
            design_name = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            def_units = int(words[3])
        elif words[:1] in (["COMPONENTS"], ["DIEAREA"]):
            break
if design_name is None or def_units is None:
    sys.exit(f"merge_gds: no DESIGN or UNITS line in {def_file}")

# The kit's cell GDS is drawn on a 0.25 nm grid, so the whole layout takes the
# technology's unit, and every DEF coordinate must land on it exactly.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
dbu = technology.dbu
steps = 1.0 / (def_units * dbu)
if abs(steps - round(steps)) > 1e-9:
    sys.exit(f"merge_gds: the DEF grid of 1/{def_units} um is not a multiple of {dbu} um")

# LEF views
# The technology file names its LEF relative to the DEF's folder, where it is missing and
# the vias would be dropped with only a warning, so every path is given in full here.
lef_dir = os.path.join(platform, "lef")
cell_lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
cell_lefs = [path for path in cell_lefs if "_SRAM_" not in path]
macro_lefs = sorted(glob.glob(os.path.join(layout_dir, "lef", "*.lef")))
macros = set()
for path in macro_lefs:
    with open(path) as stream:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.MULTILINE))

options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + cell_lefs + macro_lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = True
config.produce_pins = True
config.produce_labels = True
config.dbu = dbu
options.lefdef_config = config

# routed design
layout = db.Layout()
layout.dbu = dbu
layout.read(def_file, options)
design = layout.cell(design_name)
if design is None:
    sys.exit(f"merge_gds: no cell {design_name} after reading {def_file}")

# The reader leaves each cell empty, so the kit's layouts are added to those cells and
# the design keeps them as instances.
cells = db.LoadLayoutOptions()
cells.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if "_SRAM_" in path:
        continue
    layout.read(path, cells)
    if abs(layout.dbu - dbu) > 1e-12:
        sys.exit(f"merge_gds: {os.path.basename(path)} changed the unit to {layout.dbu} um")

# The SRAMs have no layout and stay as empty black boxes, written as empty structures.
used = set(design.called_cells())
for index in used:
    cell = layout.cell(index)
    if cell.name in macros:
        cell.clear()
        cell.ghost_cell = False
empty = sorted(layout.cell(index).name for index in used
               if layout.cell(index).is_empty() and layout.cell(index).name not in macros)
if empty:
    sys.exit(f"merge_gds: cells without layout: {' '.join(empty[:10])}")

layout.delete_cells([cell.cell_index() for cell in layout.each_cell()
                     if cell.cell_index() not in used and cell.cell_index() != design.cell_index()])

# Top-level pins
# The kit's cells draw a pin as metal on the drawing layer with its name as text on the
# pin layer, while the DEF reader puts pin shapes on the pin layer and names on the label
# layer. The design's pins get both forms.
drawing = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 0:
        drawing[info.layer] = index
pin_count = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == 251 and info.layer in drawing:
        for shape in design.shapes(index).each(db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths):
            design.shapes(drawing[info.layer]).insert(shape)
            pin_count += 1
    elif info.datatype == 2 and info.layer in drawing:
        pin_layer = layout.layer(info.layer, 251)
        for shape in design.shapes(index).each(db.Shapes.STexts):
            design.shapes(pin_layer).insert(shape)

layout.write(gds_file)
print(f"merge_gds: wrote {gds_file}, top {design_name}, unit {dbu} um, "
      f"{len(used)} cells ({len(macros & {layout.cell(i).name for i in used})} empty macros), "
      f"{pin_count} pin shapes")
