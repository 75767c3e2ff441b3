import glob
import os

import pya

platform = os.environ["PLATFORM_DIR"]
design = os.environ["STREAM_DESIGN"]

# READER
# The platform's technology file gives the layer map. Its LEF paths count from the DEF's folder,
# so they are given here in full, or the vias of the routing would be lost.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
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
top = layout.cell(design)
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.prune_cell()
empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if empty:
    raise SystemExit(f"cells without a layout: {', '.join(sorted(empty)[:10])}")

# PINS
# Pin shapes come on the pin datatype alone. They are copied to drawn metal, so that a wire of the
# level above that ends on a pin meets metal.
for info in list(layout.layer_infos()):
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(layout.layer(info)))

# No time stamps, so that the same database always gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.environ["STREAM_GDS"], save)
print(f"{design}: {sum(1 for _ in top.each_inst())} instances, {layout.cells()} cells")
