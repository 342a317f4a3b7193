include = ["signoff/hsr.limits.toml", "signoff/hsr.common.toml"]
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

# Against the released top's final layout
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["FILLER_*"]
reason = "fillers are taken out only where the new cells are placed, and the gaps left are filled again"
