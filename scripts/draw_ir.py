"""Drop map of one rail from the sign-off voltage table"""

import csv
import sys

from layout_png import write_png

BIN_UM = 1.0
SCALE = 4


def colour(fraction):
    # Run from blue (least drop) through green and yellow to red (most)
    stops = [(0, 0, 160), (0, 170, 0), (230, 210, 0), (220, 0, 0)]
    position = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    low = min(int(position), len(stops) - 2)
    part = position - low
    return tuple(int(a + (b - a) * part) for a, b in zip(stops[low], stops[low + 1]))


if len(sys.argv) != 4:
    sys.exit("usage: draw_ir.py VOLTAGE_CSV NOMINAL_VOLTS PNG")
table, nominal, picture = sys.argv[1], float(sys.argv[2]), sys.argv[3]

# Read the pin voltages
points = []
with open(table) as handle:
    for row in csv.DictReader(handle):
        points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
if not points:
    sys.exit(f"draw_ir: no pin voltages in {table}")
print(f"draw_ir: {len(points)} pin voltages from {table}")

# Keep the worst drop of each bin
width = int(max(x for x, _, _ in points) / BIN_UM) + 1
height = int(max(y for _, y, _ in points) / BIN_UM) + 1
worst = [[None] * width for _ in range(height)]
for x, y, voltage in points:
    drop = abs(nominal - voltage)
    column, line = int(x / BIN_UM), int(y / BIN_UM)
    if worst[line][column] is None or drop > worst[line][column]:
        worst[line][column] = drop
largest = max(drop for row in worst for drop in row if drop is not None) or 1.0

# Draw north up, empty bins black
rows = []
for line in reversed(range(height)):
    row = []
    for column in range(width):
        drop = worst[line][column]
        pixel = (0, 0, 0) if drop is None else colour(drop / largest)
        row.extend(pixel * SCALE)
    rows.extend([row] * SCALE)
write_png(picture, width * SCALE, height * SCALE, rows)
print(f"draw_ir: wrote {picture}, worst drop {largest * 1000:.1f} mV in red")
