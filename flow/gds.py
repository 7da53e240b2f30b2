# GDS of the final DEF with the kit's cell and SRAM layouts, streamed by KLayout
# klayout -b -zz -r flow/gds.py -rd design=NAME -rd def_path=FINAL.def -rd gds_path=FINAL.gds
import os
import sys

import pya

kit_lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["SRAM_LEFS"].split()
kit_gds = [os.environ["CELL_GDS"]] + os.environ["SRAM_GDS"].split()

# LEF paths are absolute: relative ones count from the DEF's folder, and a LEF that is not
# found drops the vias it defines with no more than a warning.
def_file = os.path.abspath(def_path)
for path in kit_lefs + kit_gds + [def_file]:
    if not os.path.isfile(path):
        sys.exit(f"gds: no file {path}")

config = pya.LEFDEFReaderConfiguration()
config.map_file = os.environ["LAYER_MAP"]
config.lef_files = kit_lefs
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.dbu = 0.001
options = pya.LoadLayoutOptions()
options.lefdef_config = config

layout = pya.Layout()
layout.dbu = 0.001
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: the DEF has no cell {design}")

# The cells that the DEF reader made from LEF abstracts are emptied and filled again from the
# kit's GDS. Via cells stay as the DEF made them.
macros = set()
for path in kit_lefs:
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "MACRO":
            macros.add(words[1])
masters = set()
for cell in layout.each_cell():
    if cell.name in macros:
        masters.add(cell.name)
        cell.clear()
for path in kit_gds:
    layout.read(path)

# The layout to write holds the top and what it uses, nothing else from the kit's files.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

empty = [cell.name for cell in result.each_cell()
         if cell.name in masters and cell.is_empty() and cell.child_instances() == 0]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout in the kit's GDS, e.g. {empty[:5]}")

vias = sum(1 for cell in result.each_cell() if cell.name.lower().startswith("via"))
print(f"gds: {len(masters)} masters, {vias} via cells, top {design}")
result.write(os.path.abspath(gds_path))
