import os
import sys

import pya

design = os.environ["DESIGN"]
kit = os.environ["KIT"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = os.environ["SRAM_MACROS"].split()
definition = "build/flow/final.def"
output = "build/flow/final.gds"

# READER
# The LEF paths are given in full: a technology file's own LEF paths count from the DEF's folder,
# and a DEF read from elsewhere then loses its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [
    os.environ["TECH_LEF"],
    os.environ["STDCELL_LEF"],
] + [os.path.join(os.environ["SRAM_DIR"], "lef", macro + ".lef") for macro in macros]

layout = pya.Layout()
layout.read(definition, options)
top_index = layout.cell(design).cell_index()

# CELL VIEWS
# The cells that the DEF placed keep only their names here, and the kit's GDS fills them in.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
libraries = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
libraries += [os.path.join(os.environ["SRAM_DIR"], "gds", macro + ".gds") for macro in macros]
for library in libraries:
    layout.read(library)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# CHECKS
# A placed cell without a view, or a stray top cell from a library, fails the stream. Some SRAM
# subcells are empty in the kit's own GDS, so only the cells that the DEF places are checked.
errors = 0
placed = {merged.cell(instance.cell_index).name for instance in top.each_inst()}
for cell in merged.each_cell():
    if cell.name in placed and not cell.name.startswith("VIA_") and cell.is_empty():
        print(f"ERROR cell {cell.name} has no GDS view")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR stray top cell {cell.name}")
        errors += 1
vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("ERROR no via cells: the DEF's vias were lost")
    errors += 1

# The stream carries no write time, so that two builds of one database give the same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(output, save)
print(f"{output}: {merged.cells()} cells, {vias} via cells, {errors} errors")
sys.exit(1 if errors else 0)
