# Streams the routed DEF to GDS and puts the cells' and macros' own layouts
# in place of their LEF abstracts. Run by KLayout with -rd def_file, out,
# layer_map, lefs and gds.
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
# LEF paths are given whole: relative ones would count from the DEF's folder.
config.lef_files = lefs.split()
config.map_file = layer_map
config.read_lef_with_def = False
config.produce_obstructions = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Library cells of the same name are overwritten by their GDS.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds.split():
    layout.read(path, cell_options)

# Library cells that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# The SRAMs hold empty bit-cell placeholders of their own; any other empty
# cell lacks its layout.
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index() and "_BITKIT_" not in cell.name]
if empty:
    raise SystemExit("cells without a layout: " + " ".join(sorted(empty)))
layout.write(out)
print("wrote", out, "with", layout.cells(), "cells")
