include = ["signoff/hsr.limits.toml", "signoff/hsr.common.toml"]
design = "designs/hsr_rev3.json"
related_clocks = [["clk", "aclk"]]

# Revision 3 of the top in a fresh layout with the respin's stages: its RTL
# and bench are the patched copies that make writes under the build folder,
# and the lanes are the lane level's views.
[vars]
lane_views = "build/hsr_lane"
top = "build/hsr_rev3"
revision1 = "build/hsr"

[files]
synth = "$top/synth.v"
def = "$top/final.def"
gds = "$top/final.gds"

# The chip sees the abstract of every release: the ports, pins and outline
# that revision 1's floorplan placed.
[frozen]
start = "$revision1/5_scan_stitch.def"
keep = ["ports", "pins", "pin_order", "outline"]
