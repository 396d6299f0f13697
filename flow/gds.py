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

# Replace each hard block's abstract with its whole layout, read apart so that
# none of its cells merges with a cell of the same name in this level
for path in os.environ.get("BLOCK_GDS", "").split():
    block = pya.Layout()
    block.read(path)
    if len(block.top_cells()) != 1:
        fail(f"{path} has {len(block.top_cells())} top cells")
    source = block.top_cells()[0]
    target = layout.cell(source.name)
    if target is None:
        fail(f"no instance of {source.name} in the DEF")
    target.clear()
    target.copy_tree(source)

# Take a cell that came again with a block's GDS (renamed NAME$1) as the first one, where both
# hold the same shapes; vias of the same name may differ and stay apart
def same_shapes(first, second):
    for layer in layout.layer_indexes():
        if not (pya.Region(first.begin_shapes_rec(layer)) ^ pya.Region(second.begin_shapes_rec(layer))).is_empty():
            return False
    return True


for cell in list(layout.each_cell()):
    base, mark, number = cell.name.rpartition("$")
    first = layout.cell(base) if mark and number.isdigit() else None
    if first is None or not same_shapes(cell, first):
        continue
    for parent in list(cell.each_parent_inst()):
        parent.inst().cell_index = first.cell_index()
    layout.delete_cell(cell.cell_index())

# Drop library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Check that every placed cell has a layout
empty = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).bbox().empty()})
if empty:
    fail("cells without a layout: " + " ".join(empty))

layout.write(os.environ["GDS"])
print(f"gds: wrote {os.environ['GDS']}, {len(list(top.each_inst()))} instances of "
      f"{len(top.called_cells())} cells")
