#!/usr/bin/env python3
"""Picture of the spare clusters on the final database"""

import os
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, which carries the database reader
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__), *sys.argv[1:]])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_png import write_png

SCALE = 4
BACKGROUND = (0, 0, 0)
MACRO = (70, 70, 90)
CELLS = (40, 40, 40)
FLOP = (60, 110, 200)
SPARE = (255, 60, 40)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: draw_spares.py DATABASE.odb PNG")
    path, picture = sys.argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        sys.exit(f"draw_spares: {path} holds no design")
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.xMax() / unit * SCALE) + 1
    height = int(die.yMax() / unit * SCALE) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def paint(box, colour, grow=0):
        x0 = max(0, int(box[0] / unit * SCALE) - grow)
        y0 = max(0, int(box[1] / unit * SCALE) - grow)
        x1 = min(width - 1, int(box[2] / unit * SCALE) + grow)
        y1 = min(height - 1, int(box[3] / unit * SCALE) + grow)
        for y in range(y0, y1 + 1):
            row = pixels[y]
            for x in range(x0, x1 + 1):
                row[x] = colour

    # Sort the cells into macros, spares, flip-flops and the rest
    spares = []
    flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if master.isBlock():
            paint(corners, MACRO)
        elif inst.getName().startswith("spare_"):
            spares.append(corners)
        elif master.getName().startswith(("SDF", "DFF", "DLL")):
            flops.append(corners)
        elif not master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            paint(corners, CELLS)
    if not spares:
        sys.exit(f"draw_spares: {path} holds no spare cells")

    # Draw the flip-flops, then the spares on top
    for box in flops:
        paint(box, FLOP)
    for box in spares:
        paint(box, SPARE, grow=2)

    # Write north up
    rows = [[channel for pixel in pixels[y] for channel in pixel] for y in reversed(range(height))]
    write_png(picture, width, height, rows)
    print(f"draw_spares: wrote {picture}, {len(spares)} spare cells")


if __name__ == "__main__":
    main()
