include = ["signoff/hsr.limits.toml", "signoff/hsr.common.toml"]
design = "designs/hsr_rev2.json"
related_clocks = [["clk", "aclk"]]

# Respin of the top (release 1.2): revision 2's RTL and bench, whose design
# file it shares, in a fresh layout of its own, with the lane's views of
# release 1.0.
[vars]
lane_views = "build/hsr_lane"
top = "build/hsr_respin"
revision2 = "build/hsr_rev2"

[files]
synth = "$top/synth.v"
def = "$top/final.def"
gds = "$top/final.gds"

# The chip sees the same abstract as release 1.1's.
[frozen]
start = "$revision2/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Goals of the recovery (runs/r22_respin_hold.rst): the top's own cell area
# of run r22 (5,597 um2) with 2.5% in hand, below release 1.1's 6,052 um2,
# and the power at the workload below release 1.1's 125.76 mW.
[[goal]]
figure = "cell_area_um2"
max = 5740

[[goal]]
figure = "power_mw"
max = 125.7
