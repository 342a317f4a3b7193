include = ["signoff/hsr.limits.toml", "signoff/hsr.common.toml"]
design = "designs/hsr.json"
related_clocks = [["clk", "aclk"]]

# The lane's views, from its own layout, and the top's build folder;
# -D lane_views=FOLDER or -D top=FOLDER points a run at another set.
[vars]
lane_views = "build/hsr_lane"
top = "build/hsr"

[files]
synth = "$top/synth.v"
def = "$top/final.def"
gds = "$top/final.gds"

