#!/usr/bin/env python3
#==============================================================================
# gds_merge.py
# Final DEF streamed to GDS with the kit's cells
#==============================================================================

import os
import sys

import klayout.db as db

level = os.environ["LEVEL"]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
final = os.path.join("build", level, "final")
def_file = os.path.join(final, level + ".def")
gds_file = os.path.join(final, level + ".gds")

#------------------------------------------------------------------------------
# Kit files
#------------------------------------------------------------------------------

lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
]
cell_gds_files = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
]
#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

# Macros that a level places: the abstract that its DEF was made with, and
# the layout merged in. The SRAM model has no layout of its own, so it goes
# out as an empty cell, which sign-off takes as a black box.
macros = {
    "rast_top": {
        "fakeregfile_128x64": (os.path.join(platform, "lef", "fakeregfile_128x64.lef"), None),
        "rast_lane": (os.path.abspath(os.path.join("build", "rast_lane", "views", "rast_lane.lef")),
                      os.path.abspath(os.path.join("build", "rast_lane", "final", "rast_lane.gds"))),
    },
}.get(level, {})
macro_lef_files = [lef for lef, _ in macros.values()]
macro_gds_files = [gds for _, gds in macros.values() if gds]

for path in [def_file] + lef_files + cell_gds_files + macro_lef_files + macro_gds_files:
    if not os.path.isfile(path):
        sys.exit(f"gds merge: {path} is missing")

#------------------------------------------------------------------------------
# Reading the DEF
#------------------------------------------------------------------------------

# The platform's technology gives the layer map. Its LEF paths count from the
# folder of the DEF, so every LEF is named here by its full path instead, and
# the cells are taken from the kit's GDS rather than from their LEF views.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files + macro_lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = cell_gds_files + macro_gds_files

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(level)
if top is None:
    sys.exit(f"gds merge: {def_file} holds no design {level}")

#------------------------------------------------------------------------------
# Cells
#------------------------------------------------------------------------------

# Every placed cell of the LEF must come from the kit's GDS. One that it
# lacks would be streamed from its LEF view alone, without devices. The
# other cells that the reader makes hold the DEF's vias.
lef_cells = set()
for path in lef_files:
    with open(path) as lef:
        lef_cells.update(line.split()[1] for line in lef if line.startswith("MACRO "))

kit_cells = set()
for path in cell_gds_files:
    library = db.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())

placed = {layout.cell(index).name.split("$")[0] for index in top.called_cells()} & lef_cells
missing = sorted(placed - kit_cells)
if missing:
    sys.exit(f"gds merge: {len(missing)} masters have no layout in the kit's GDS, first {missing[0]}")

# A macro's own layout brings a second copy of each kit cell and each via
# cell that it holds, which the reader renames (NAME$1). Where the copy is
# drawn exactly as the cell of that name, the macro's instances are moved to
# that cell, so that each cell stands once, under its own name, and the macro
# is drawn as in its own GDS. A copy that differs is kept and counted.
# Geometry is compared as merged regions, since the DEF reader stores as
# polygons what the GDS holds as boxes.
def same_drawing(first, second):
    for index in layout.layer_indexes():
        one, other = first.shapes(index), second.shapes(index)
        if (db.Region(one) ^ db.Region(other)).is_empty() is False:
            return False
        texts = [sorted(str(shape.text) for shape in shapes.each(db.Shapes.STexts))
                 for shapes in (one, other)]
        if texts[0] != texts[1]:
            return False
    children = [sorted((layout.cell(inst.cell_index).name, str(inst.trans), str(inst.cplx_trans))
                       for inst in cell.each_inst()) for cell in (first, second)]
    return children[0] == children[1]

replacement = {}
kept = []
for cell in layout.each_cell():
    base = cell.name.split("$")[0]
    if cell.name == base or not layout.has_cell(base):
        continue
    original = layout.cell(base)
    if same_drawing(cell, original):
        replacement[cell.cell_index()] = original.cell_index()
    else:
        kept.append(cell.name)

parents = set()
for index in replacement:
    parents.update(layout.cell(index).each_parent_cell())
moved = 0
for index in parents:
    parent = layout.cell(index)
    for inst in list(parent.each_inst()):
        if inst.cell_index in replacement:
            inst.cell_index = replacement[inst.cell_index]
            moved += 1
for index in replacement:
    cell = layout.cell(index)
    if not cell.is_top():
        sys.exit(f"gds merge: {cell.name} is still placed after its instances were moved")
    cell.delete()
merged = len(replacement)

# Cells of the kit's files that the design does not place are dropped, so
# that the design is the only top cell.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

# The stream puts pin shapes on their own datatype (251) only. They are drawn
# on the metal layers too, so that a wire of the parent that ends on a pin
# meets drawn metal there.
pin_datatype = 251
drawn_datatype = 0
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    pins = top.shapes(index)
    if pins.is_empty():
        continue
    drawn = top.shapes(layout.layer(info.layer, drawn_datatype))
    for shape in pins.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
        drawn.insert(shape)
        copied += 1

#------------------------------------------------------------------------------
# Writing
#------------------------------------------------------------------------------

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)

print(f"gds merge: {gds_file}, {len(placed)} masters, {merged} copies of cells merged "
      f"({moved} instances moved), {len(kept)} differing copies kept {kept[:5]}, "
      f"{copied} pin shapes drawn, {len(layout.top_cells())} top cell")
