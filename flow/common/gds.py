# GDS of a routed block: the DEF read with the platform's layer map, the
# cells from the kit's GDS and any hardened blocks from their own, each kept
# as an instance. Macros named in black_boxes (may be empty) keep their LEF
# abstract.
# Run as: klayout -zz -rd in_def=D -rd lyt=T -rd lefs="L.." -rd gds="G.." -rd black_boxes="M.." -rd top=NAME -rd out=O -r gds.py

import os
import re

import pya

layout_files = [os.path.abspath(path) for path in gds.split()]
lef_files = [os.path.abspath(path) for path in lefs.split()]
abstract_only = set(black_boxes.split())

# Cells that the LEFs define and the GDS files hold
lef_cells = set()
for path in lef_files:
    with open(path) as lef:
        lef_cells.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))

drawn_cells = set()
for path in layout_files:
    library = pya.Layout()
    library.read(path)
    drawn_cells.update(cell.name for cell in library.each_cell())

# Every path is made absolute, since the reader counts relative ones from
# the folder of the DEF and drops a file it can't find with only a warning.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.macro_layout_files = layout_files
config.macro_resolution_mode = 0
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(in_def, options)
block = layout.cell(top)
if block is None:
    raise RuntimeError(f"the DEF has no cell {top}")

# Every cell and tile placed in the top must come from a GDS, not from a
# LEF abstract, black boxes aside. The vias of the DEF are cells of their own.
placed = {layout.cell(index).name for index in block.called_cells()}
missing = sorted(placed & lef_cells - drawn_cells - abstract_only)
if missing:
    raise RuntimeError(f"no GDS for {len(missing)} cells: {' '.join(missing[:20])}")
drawn_macros = placed & drawn_cells - abstract_only
if not any(name in lef_cells for name in drawn_macros):
    raise RuntimeError("the top holds no cell from a GDS")
for name in sorted(placed & abstract_only):
    print(f"black box {name}: LEF abstract")

# Each placed cell and tile must hold its layout, not an empty shell.
for name in sorted(drawn_macros & lef_cells):
    if layout.cell(name).is_empty():
        raise RuntimeError(f"cell {name} is empty")

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
# No dates in the header, so that the same layout gives the same file
writer.gds2_write_timestamps = False
block.write(out, writer)
print(f"wrote {out}: {len(list(block.each_inst()))} instances of {len(list(block.called_cells()))} cells")
