import fnmatch
import sys

import pya

# The kit's technology gives the layer map. Its LEF paths would count from
# the DEF's folder, so the LEF files are given here with their full paths.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.cell(design)

# The cells read from LEF are emptied and filled again from the kit's GDS,
# so that they stay instances of the library's own layouts. Vias keep the
# geometry that the DEF gave them.
library_cells = set()
for file in gds.split(","):
    library = pya.Layout()
    library.read(file)
    library_cells.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.name in library_cells:
        cell.clear()
for file in gds.split(","):
    layout.read(file)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

# A macro that the kit ships as an abstract only, named in empty, stays an
# empty cell; any other empty cell is an error.
allowed_empty = [pattern for pattern in empty.split(",") if pattern]
errors = 0
for cell in streamed.each_cell():
    if cell.name != design and cell.is_empty():
        if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in allowed_empty):
            print(f"stream_gds: cell {cell.name} has no layout, as its kit ships none")
            continue
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream_gds: cell {cell.name} is not placed in {design}")
        errors += 1
if errors:
    sys.exit(1)

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
streamed.write(out, save_options)
print(f"stream_gds: {out} with {streamed.cells()} cells")
