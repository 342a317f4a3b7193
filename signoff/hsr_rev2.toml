include = ["signoff/hsr.limits.toml", "signoff/hsr.common.toml", "signoff/hsr_rev2.frozen.toml"]
design = "designs/hsr_rev2.json"
related_clocks = [["clk", "aclk"]]

# Revision 2 of the top, an ECO on the released top's final database. Its
# RTL and bench are the patched copies that make writes under the build
# folder, and the lane's views are those of release 1.0.
[vars]
lane_views = "build/hsr_lane"
top = "build/hsr_rev2"
release = "build/hsr"

[files]
synth = "$top/synth.v"
def = "$top/final.def"
gds = "$top/final.gds"

# Against the released top's final layout. The exceptions, the cells that
# the ECO removed, are in hsr_rev2.frozen.toml.
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Size of the change, about a tenth over run r16's figures, so that a rebuild
# that grows the change is seen (runs/r16_rev2_eco.rst)
[[goal]]
figure = "cells_added"
max = 220

[[goal]]
figure = "cells_removed"
max = 49

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 650
