"""Rings round the spare groups of reports/spares.rpt on a layout picture.

Usage: mark_groups.py PNG SPARES_REPORT "X0 Y0 X1 Y1"
The area is the picture's, in um, as given to scripts/picture.tcl.
"""
import re
import sys

import klayout.lay as lay

png, report, area = sys.argv[1], sys.argv[2], [float(v) for v in sys.argv[3].split()]
image = lay.PixelBuffer.read_png(png)
width, height = image.width(), image.height()
scale = width / (area[2] - area[0])
centers = []
with open(report) as lines:
    for line in lines:
        match = re.match(r"group \d+ at \(([-0-9.]+), ([-0-9.]+)\) um", line)
        if match:
            centers.append((float(match.group(1)), float(match.group(2))))
if not centers:
    sys.exit(f"no groups in {report}")

red = 0xFFFF2020
radius = 9
for x_um, y_um in centers:
    cx = (x_um - area[0]) * scale
    cy = height - (y_um - area[1]) * scale
    for step in range(360):
        for ring in (radius, radius + 1, radius + 2):
            import math
            x = int(round(cx + ring * math.cos(math.radians(step))))
            y = int(round(cy + ring * math.sin(math.radians(step))))
            if 0 <= x < width and 0 <= y < height:
                image.set_pixel(x, y, red)
image.write_png(png)
print(f"{len(centers)} groups marked on {png}")
