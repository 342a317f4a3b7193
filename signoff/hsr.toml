include = "signoff/hsr.limits.toml"
design = "designs/hsr.json"
related_clocks = [["clk", "aclk"]]

# The lane's views, from its own layout; -D lane_views=FOLDER points an early
# run at another set.
[vars]
lane_views = "build/hsr_lane"

[files]
synth = "build/hsr/synth.v"
def = "build/hsr/final.def"
gds = "build/hsr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsr.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "hsr_lane"
lef = "$lane_views/hsr_lane.lef"
gds = "$lane_views/final.gds"
lib = { slow = "$lane_views/hsr_lane_ss.lib", typical = "$lane_views/hsr_lane_tt.lib", fast = "$lane_views/hsr_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in and stitched in layout; the RTL only ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-stage synchronizer of its domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, so that scan controls the resets as data"
