# Seam window of two abutted units

import os

import pya


def fail(message):
    # KLayout ends with status 0 on sys.exit with a message, so raise instead
    raise RuntimeError(f"seam_window: {message}")


pitch = float(os.environ["PITCH"])
side = float(os.environ["SIDE"])
piece = int(os.environ["PIECE"])
pieces = int(os.environ["PIECES"])
overlap = float(os.environ["OVERLAP"])
copies = os.environ["COPIES"]
if copies not in ("pair", "west", "east"):
    fail(f"COPIES is {copies}, not pair, west or east")

layout = pya.Layout()
layout.read(os.environ["GDS"])
unit = layout.cell("msu")
if unit is None:
    fail(f"no cell msu in {os.environ['GDS']}")
if not 0 <= piece < pieces:
    fail(f"no piece {piece} of {pieces}")

# Cut the unit's height into pieces, each window reaching OVERLAP into its neighbours
height = unit.dbbox().height()
bottom = max(0.0, piece * height / pieces - overlap)
top = min(height, (piece + 1) * height / pieces + overlap)

# Place the west copy at the origin and the east one a pitch away, or one of them alone
window = layout.create_cell("seam_" + copies)
if copies in ("pair", "west"):
    window.insert(pya.DCellInstArray(unit.cell_index(), pya.DTrans(0, 0)))
if copies in ("pair", "east"):
    window.insert(pya.DCellInstArray(unit.cell_index(), pya.DTrans(pitch, 0)))

# Cut the window out of the copies and flatten it. The deck reports a marker in a cell once, at
# one of its places, so a flat window is needed to place every marker against the seam.
box = pya.DBox(pitch - side, bottom, pitch + side, top)
clipped = layout.cell(layout.clip(window.cell_index(), box))
clipped.name = "seam"
clipped.flatten(-1, True)
options = pya.SaveLayoutOptions()
options.select_cell(clipped.cell_index())
layout.write(os.environ["OUT"], options)
print(f"seam_window: {copies} at a pitch of {pitch} um, x {pitch - side:.3f} to {pitch + side:.3f}, "
      f"y {bottom:.3f} to {top:.3f} um, into {os.environ['OUT']}")
