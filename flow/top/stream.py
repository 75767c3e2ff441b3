import glob
import os

import pya

platform = os.environ["PLATFORM_DIR"]
design = os.environ["STREAM_DESIGN"]
blocks = os.environ["STREAM_BLOCKS"].split()
block_lefs = [os.path.abspath(path) for path in os.environ["STREAM_BLOCK_LEFS"].split()]
empty = os.environ["STREAM_EMPTY"].split()

# READER
# The platform's technology file gives the layer map. Its LEF paths count from the DEF's folder,
# so they are given here in full, or the vias of the routing would be lost.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + block_lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_regions = False
config.produce_placement_blockages = False
config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(os.environ["STREAM_DEF"], options)

# CELLS
# The cells stay instances, and their layout is the kit's own.
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(path)
library_cells = {cell.name for cell in layout.each_cell() if not cell.is_ghost_cell()}

# BLOCKS
# A block's own layout brings the kit's cells again and vias of its router, whose names may
# match the top's. Its vias are renamed under the block's name and its copies of the kit's cells
# are left out, so that its instances use the top's. Its abstract's shapes give way to it.
for path in blocks:
    block = pya.Layout()
    block.read(path)
    name = block.top_cell().name
    for cell in block.each_cell():
        if cell.name == name:
            continue
        if cell.name in library_cells:
            cell.clear()
            cell.ghost_cell = True
        else:
            cell.name = f"{name}_{cell.name}"
    renamed = f"{os.environ['STREAM_GDS']}.{name}.gds"
    block.write(renamed)
    layout.cell(name).clear()
    layout.read(renamed)
    os.remove(renamed)

top = layout.cell(design)
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.prune_cell()

# MEMORIES
# A memory without a layout stays an empty cell. Its abstract's pin squares stand 24 nm from its
# supply bars, which the deck would read as metal spacing faults of the top.
for name in empty:
    if layout.cell(name) is not None:
        layout.cell(name).clear()
        layout.cell(name).ghost_cell = False
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise SystemExit(f"cells without a layout: {', '.join(sorted(missing)[:10])}")

# PINS
# Pin shapes come on the pin datatype alone. They are copied to drawn metal, so that a wire of the
# level above that ends on a pin meets metal.
for info in list(layout.layer_infos()):
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(layout.layer(info)))

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.environ["STREAM_GDS"], save)
print(f"{design}: {sum(1 for _ in top.each_inst())} instances, {layout.cells()} cells")
