import os
import sys

import klayout.db as db

level = sys.argv[1]
# The reader takes relative paths from the folder of the DEF, so block views go in as absolute paths.
block_lefs = [os.path.abspath(path) for path in sys.argv[2:] if path.endswith(".lef")]
block_layouts = [os.path.abspath(path) for path in sys.argv[2:] if path.endswith(".gds")]
kit = os.environ["KIT"]
platform = os.environ["PLATFORM"]
out = f"build/{level}"


def read_list(path):
    with open(path) as handle:
        return handle.read().split()


# routed design, each cell from its own layout
# The reader needs every LEF for the sizes of flipped cells, and takes their layouts by FOREIGN name.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = read_list(f"{kit}/lef.list") + block_lefs
options.lefdef_config.macro_layout_files = read_list(f"{kit}/gds.list") + block_layouts
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(f"{out}/final.def", options)
top = layout.cell(level)

# The DEF reader puts port shapes on the pin purpose only, so they are copied to the drawing purpose
# to become metal that the top can land on.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        drawing = layout.layer(info.layer, 0)
        top.shapes(drawing).insert(top.shapes(index))

# cells without a layout, memories aside
empty = sorted(
    layout.cell(index).name
    for index in top.each_child_cell()
    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("fakeram")
)
if empty:
    sys.exit(f"cells without a layout: {' '.join(empty[:10])}")

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(level).copy_tree(top)
result.write(f"{out}/final.gds")
print(f"wrote {out}/final.gds: {result.cells()} cells")
