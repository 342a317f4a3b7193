"""Spare cells in use and the spare groups on a layout picture.

Usage: mark_spares.py PNG SPARES_REPORT CHANGE_REPORT "X0 Y0 X1 Y1"
Rings mark the groups of SPARES_REPORT (reports/spares.rpt of the respin)
and filled squares the cells that CHANGE_REPORT (reports/spare_eco.rpt of
revision 3) puts in use. The area is the picture's, in um, as given to
scripts/picture.tcl.
"""
import math
import re
import sys

import klayout.lay as lay

png, groups_report, change_report = sys.argv[1:4]
area = [float(value) for value in sys.argv[4].split()]
image = lay.PixelBuffer.read_png(png)
width, height = image.width(), image.height()
scale = width / (area[2] - area[0])


def pixel(x_um, y_um):
    return (x_um - area[0]) * scale, height - (y_um - area[1]) * scale


groups = []
for line in open(groups_report):
    match = re.match(r"group \d+ at \(([-0-9.]+), ([-0-9.]+)\) um", line)
    if match:
        groups.append((float(match.group(1)), float(match.group(2))))
used = []
for line in open(change_report):
    match = re.search(r"\b(spare_\d+_\d+)\b.*\(\s*([-0-9.]+),\s*([-0-9.]+)\)", line)
    if match:
        used.append((float(match.group(2)), float(match.group(3))))
if not groups or not used:
    sys.exit(f"no groups in {groups_report} or no cells in use in {change_report}")

red = 0xFFFF2020
green = 0xFF20E040
for x_um, y_um in groups:
    cx, cy = pixel(x_um, y_um)
    for step in range(720):
        for ring in (9, 10, 11):
            x = int(round(cx + ring * math.cos(math.radians(step / 2))))
            y = int(round(cy + ring * math.sin(math.radians(step / 2))))
            if 0 <= x < width and 0 <= y < height:
                image.set_pixel(x, y, red)
for x_um, y_um in used:
    cx, cy = pixel(x_um, y_um)
    for dx in range(-3, 4):
        for dy in range(-3, 4):
            x, y = int(round(cx)) + dx, int(round(cy)) + dy
            if 0 <= x < width and 0 <= y < height:
                image.set_pixel(x, y, green)
image.write_png(png)
print(f"{len(groups)} groups and {len(used)} cells in use marked on {png}")
