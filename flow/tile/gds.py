# GDS of a routed block: the DEF read with the platform's layer map, each
# standard cell taken from the kit's GDS and kept as an instance.
# Run as: klayout -zz -rd in_def=D -rd lyt=T -rd lefs="L.." -rd gds="G.." -rd top=NAME -rd out=O -r gds.py

import re

import pya

cell_gds = gds.split()
lef_files = lefs.split()

# Cells that the LEFs define and the kit's GDS files hold
lef_cells = set()
for path in lef_files:
    with open(path) as lef:
        lef_cells.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))

kit_cells = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())

# The LEF paths are given in full, since the .lyt counts its own from the
# folder of the DEF, and the vias would be lost without a message.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.macro_layout_files = cell_gds
config.macro_resolution_mode = 0
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(in_def, options)
block = layout.cell(top)
if block is None:
    raise RuntimeError(f"the DEF has no cell {top}")

# Every standard cell placed in the block must come from the kit's GDS,
# not from the LEF's abstract. The vias of the DEF are cells of their own.
placed = {layout.cell(index).name for index in block.called_cells()}
missing = sorted(placed & lef_cells - kit_cells)
if missing:
    raise RuntimeError(f"no GDS for {len(missing)} cells: {' '.join(missing[:20])}")
if not placed & lef_cells:
    raise RuntimeError("the block holds no standard cell")

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
block.write(out, writer)
print(f"wrote {out}: {len(list(block.each_inst()))} instances of {len(list(block.called_cells()))} cells")
