# GDS of the final DEF with the kit's cell layouts (klayout -zz -r, variables by -rd)
#
# def_path, top, out: the design; lyt: the platform's technology file; lefs, cells: lists of
# files, space-separated; empty: a pattern of the cells that may have no layout.
import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# The technology's LEF paths count from the DEF's folder, and a DEF read from anywhere else
# would lose its vias with only a warning, so every LEF is given by its full path here.
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_path, options)
if not layout.has_cell(top):
    sys.exit(f"gds: {top} is not in {def_path}")
design = layout.cell(top)

# The cells come in as their LEF outlines. They are emptied and then filled from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

missing = sorted(layout.cell(index).name for index in design.called_cells()
                 if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")
                 and not re.fullmatch(empty, layout.cell(index).name))
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout, such as {', '.join(missing[:5])}")

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(design)
result.write(out)
print(f"gds: wrote {out} with {len(list(design.called_cells()))} cells under {top}")
