include = "signoff/hsr_lane.limits.toml"
design = "designs/hsr_lane.json"

[files]
synth = "build/hsr_lane/synth.v"
def = "build/hsr_lane/final.def"
gds = "build/hsr_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsr_lane.shift.sdc"]

# The lane's port budgets, from the top's wires: 40% of the period outside
# the lane, the rest inside (see constraints/hsr_lane.func.sdc).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 15

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in and stitched in layout; the RTL only ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's reset comes registered from the top and has no synchronizer to bypass; the port keeps the lane's test interface the same as the top's"

# Memories of the top, which the lane's bench simulates around it
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# The wrapper holds only the kit's clock gate cell
[[mutants.keep]]
module = "hsr_clock_gate"
reason = "it instantiates the kit's clock gate cell and has no logic of its own"

# A bench of the lane alone, which also checks the idle output that the top
# does not read
[[extra_bench]]
top = "hsr_lane_tb"
files = ["tb/hsr_model.sv", "tb/hsr_lane_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
