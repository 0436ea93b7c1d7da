import re
import sys

import pya

# the technology's reader options, with the LEF files given in full, because the .lyt would look for them
# beside the DEF and a DEF read without the technology LEF loses its vias
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(design_def, options)
design = layout.top_cell()

# hardened blocks whose own GDS is merged lose the pins and obstructions that the LEF reader drew for them
replaced = re.compile(globals().get("replace", "^$"))
for cell in layout.each_cell():
    if replaced.fullmatch(cell.name):
        cell.clear_shapes()

for path in gds.split():
    layout.read(path)

# cells that the libraries brought in but the design does not place
for index in list(layout.each_top_cell()):
    if index != design.cell_index():
        layout.delete_cell_rec(index)

# the LEF reader draws the SRAMs' pins and supply stripes into their cells. The kit's abstracts leave 24 nm on M4
# between a pin and the stripe behind it, which the deck reads as a fault of the slice, so these cells are emptied
# and sign-off takes them as black boxes from their LEF pins.
empty = re.compile(allow_empty)
for cell in layout.each_cell():
    if empty.fullmatch(cell.name):
        cell.clear_shapes()

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == design.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() and not empty.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    print("gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# no timestamps, so that the same layout gives the same file and the top's levels check can match the slice's GDS
# across rebuilds
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("gds: wrote %s with %d cells" % (out, layout.cells()))
