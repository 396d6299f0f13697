# GDS merge

import os

import pya

design = os.environ["DESIGN"]


def fail(message):
    # KLayout ends with status 0 on sys.exit with a message, so raise instead
    raise RuntimeError(f"gds: {message}")


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = os.environ["LEFS"].split()
cell_gds = os.environ["CELL_GDS"].split()

# Read the DEF with the platform's layer map, taking cell layouts from their GDS
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs]
config.macro_layout_files = [os.path.abspath(path) for path in cell_gds]
config.macro_resolution_mode = 2
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} in the DEF")

# Replace each hard block's abstract with its whole layout. Cells of the same
# name in the block's GDS take the place of this level's, which is safe because
# both come from the same libraries and via rules.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in os.environ.get("BLOCK_GDS", "").split():
    layout.read(path, block_options)

# Drop library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Check that every placed cell has a layout
empty = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).bbox().empty()})
if empty:
    fail("cells without a layout: " + " ".join(empty))

# Write no time stamps, so that a rebuild of the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(os.environ["GDS"], save_options)
print(f"gds: wrote {os.environ['GDS']}, {len(list(top.each_inst()))} instances of "
      f"{len(top.called_cells())} cells")
