include = ["signoff/hsr.limits.toml", "signoff/hsr.common.toml"]
design = "designs/hsr_rev3.json"
related_clocks = [["clk", "aclk"]]

# Revision 3 of the top (release 1.3), a metal-only change on release 1.2's
# final database: its RTL and bench are the patched copies that make writes
# under the build folder, and the lane's views are those of release 1.0.
[vars]
lane_views = "build/hsr_lane"
top = "build/hsr_rev3"
release = "build/hsr_respin"

[files]
synth = "$top/synth.v"
def = "$top/final.def"
gds = "$top/final.gds"

# Against release 1.2's final layout, with no exception: the same cells in
# the same places, fill included, the same clock tree, and the masks of the
# layers that the change leaves alone.
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V0", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets whose wires differ from release 1.2's: the first run that met the
# other goals counted 77: the 42 new nets and 35 existing nets whose
# connections changed (nets that the new gates tap or now drive, the three spare
# flip-flops' scan nets and the tie nets of the used groups), run r24's
# record; bound at about a tenth over, so that a rebuild that grows the
# change is seen.
[[goal]]
figure = "nets_rerouted"
max = 85
