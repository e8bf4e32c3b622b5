import os
import sys

import pya

# Run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS
platform = os.environ["PLATFORM_DIR"]
macros = os.environ["MACROS"].split()

# VIEWS
lef_files = [f"{platform}/lef/{name}.lef" for name in ("sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70")]
lef_files += [f"{platform}/lef/{name}.lef" for name in macros]
cell_layouts = [f"{platform}/gds/{name}.gds" for name in ("sg13g2_stdcell", "sg13g2_io", "bondpad_70x70")]
cell_layouts += [f"{platform}/gds/{name}.gds" for name in macros]

# The LEF files are named in full, so that the vias of the DEF are found wherever the DEF lies.
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.map_file = f"{platform}/sg13g2.map"
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False

# DESIGN AND CELLS
# Cells come in empty from the DEF and take their drawn layout from the kit's GDS files.
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
for path in cell_layouts:
    layout.read(path)

children = [layout.cell(index) for index in top.each_child_cell()]
missing = sorted(cell.name for cell in children if cell.is_empty() and not cell.name.startswith("VIA_"))
if missing:
    sys.exit(f"cells without a layout: {', '.join(missing)}")

# Only the design's own tree goes out, without the unused cells of the libraries.
design = pya.Layout()
design.dbu = layout.dbu
design.create_cell(top.name).copy_tree(top)
design.write(gds_file)
print(f"gds: {top.name} written to {gds_file} with {design.cells()} cells")
