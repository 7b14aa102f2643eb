import re
import sys

import pya

platform_lef = platform + "/lef"
lef_files = [
    platform_lef + "/asap7_tech_1x_201209.lef",
    platform_lef + "/asap7sc7p5t_28_L_1x_220121a.lef",
    platform_lef + "/asap7sc7p5t_28_SL_1x_220121a.lef",
    platform_lef + "/fakeram_256x64.lef",
    platform_lef + "/fakeregfile_128x64.lef",
]
cell_gds = [platform + "/gds/asap7sc7p5t_28_L_220121a.gds", platform + "/gds/asap7sc7p5t_28_SL_220121a.gds"]

# the memories have no layout in the kit and stay empty, as black boxes
allow_empty = re.compile(r"fake.*")

# the kit's layer map, with the LEF files named here in full, because the
# technology file finds its own relative to the DEF and would lose the vias;
# placement blockages and regions are no masks, so they stay out
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# every cell of the LEF files takes its layout from the kit's GDS, as a cell
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
library = pya.Layout()
for path in cell_gds:
    library.read(path)
missing = []
for cell in list(layout.each_cell()):
    if cell.name not in macros:
        continue
    cell.clear()
    if library.has_cell(cell.name):
        cell.copy_tree(library.cell(cell.name))
    elif not allow_empty.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")
    sys.exit(1)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        print(f"gds: a second top cell, {cell.name}")
        sys.exit(1)

options = pya.SaveLayoutOptions()
options.dbu = 0.00025
layout.write(design_gds, options)
print(f"gds: wrote {design_gds}, top cell {top.name}, {layout.cells()} cells")
