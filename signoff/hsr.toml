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

# Supply bumps
# 16 um pads at a pitch of 43.2 um on the crossings of each net's M9 and M8
# straps, VSS halfway between the VDD bumps. Each pad feeds its M9 strap at
# three points. The table is the one that `make bumps-hsr` writes for the
# top's grid.
[power]
sources.VDD = [
    ["M9", 15.128, 10.227], ["M9", 15.128, 15.560], ["M9", 15.128, 20.893], ["M9", 15.128, 53.427],
    ["M9", 15.128, 58.760], ["M9", 15.128, 64.093], ["M9", 15.128, 96.627], ["M9", 15.128, 101.960],
    ["M9", 15.128, 107.293], ["M9", 15.128, 139.827], ["M9", 15.128, 145.160], ["M9", 15.128, 150.493],
    ["M9", 15.128, 183.027], ["M9", 15.128, 188.360], ["M9", 15.128, 193.693], ["M9", 15.128, 226.227],
    ["M9", 15.128, 231.560], ["M9", 15.128, 236.893], ["M9", 58.328, 10.227], ["M9", 58.328, 15.560],
    ["M9", 58.328, 20.893], ["M9", 58.328, 53.427], ["M9", 58.328, 58.760], ["M9", 58.328, 64.093],
    ["M9", 58.328, 96.627], ["M9", 58.328, 101.960], ["M9", 58.328, 107.293], ["M9", 58.328, 139.827],
    ["M9", 58.328, 145.160], ["M9", 58.328, 150.493], ["M9", 58.328, 183.027], ["M9", 58.328, 188.360],
    ["M9", 58.328, 193.693], ["M9", 58.328, 226.227], ["M9", 58.328, 231.560], ["M9", 58.328, 236.893],
    ["M9", 101.528, 10.227], ["M9", 101.528, 15.560], ["M9", 101.528, 20.893], ["M9", 101.528, 53.427],
    ["M9", 101.528, 58.760], ["M9", 101.528, 64.093], ["M9", 101.528, 96.627], ["M9", 101.528, 101.960],
    ["M9", 101.528, 107.293], ["M9", 101.528, 139.827], ["M9", 101.528, 145.160], ["M9", 101.528, 150.493],
    ["M9", 101.528, 183.027], ["M9", 101.528, 188.360], ["M9", 101.528, 193.693], ["M9", 101.528, 226.227],
    ["M9", 101.528, 231.560], ["M9", 101.528, 236.893], ["M9", 144.728, 10.227], ["M9", 144.728, 15.560],
    ["M9", 144.728, 20.893], ["M9", 144.728, 53.427], ["M9", 144.728, 58.760], ["M9", 144.728, 64.093],
    ["M9", 144.728, 96.627], ["M9", 144.728, 101.960], ["M9", 144.728, 107.293], ["M9", 144.728, 139.827],
    ["M9", 144.728, 145.160], ["M9", 144.728, 150.493], ["M9", 144.728, 183.027], ["M9", 144.728, 188.360],
    ["M9", 144.728, 193.693], ["M9", 144.728, 226.227], ["M9", 144.728, 231.560], ["M9", 144.728, 236.893],
    ["M9", 187.928, 10.227], ["M9", 187.928, 15.560], ["M9", 187.928, 20.893], ["M9", 187.928, 53.427],
    ["M9", 187.928, 58.760], ["M9", 187.928, 64.093], ["M9", 187.928, 96.627], ["M9", 187.928, 101.960],
    ["M9", 187.928, 107.293], ["M9", 187.928, 139.827], ["M9", 187.928, 145.160], ["M9", 187.928, 150.493],
    ["M9", 187.928, 183.027], ["M9", 187.928, 188.360], ["M9", 187.928, 193.693], ["M9", 187.928, 226.227],
    ["M9", 187.928, 231.560], ["M9", 187.928, 236.893], ["M9", 231.128, 10.227], ["M9", 231.128, 15.560],
    ["M9", 231.128, 20.893], ["M9", 231.128, 53.427], ["M9", 231.128, 58.760], ["M9", 231.128, 64.093],
    ["M9", 231.128, 96.627], ["M9", 231.128, 101.960], ["M9", 231.128, 107.293], ["M9", 231.128, 139.827],
    ["M9", 231.128, 145.160], ["M9", 231.128, 150.493], ["M9", 231.128, 183.027], ["M9", 231.128, 188.360],
    ["M9", 231.128, 193.693], ["M9", 231.128, 226.227], ["M9", 231.128, 231.560], ["M9", 231.128, 236.893],
    ["M9", 274.328, 10.227], ["M9", 274.328, 15.560], ["M9", 274.328, 20.893], ["M9", 274.328, 53.427],
    ["M9", 274.328, 58.760], ["M9", 274.328, 64.093], ["M9", 274.328, 96.627], ["M9", 274.328, 101.960],
    ["M9", 274.328, 107.293], ["M9", 274.328, 139.827], ["M9", 274.328, 145.160], ["M9", 274.328, 150.493],
    ["M9", 274.328, 183.027], ["M9", 274.328, 188.360], ["M9", 274.328, 193.693], ["M9", 274.328, 226.227],
    ["M9", 274.328, 231.560], ["M9", 274.328, 236.893], ["M9", 317.528, 10.227], ["M9", 317.528, 15.560],
    ["M9", 317.528, 20.893], ["M9", 317.528, 53.427], ["M9", 317.528, 58.760], ["M9", 317.528, 64.093],
    ["M9", 317.528, 96.627], ["M9", 317.528, 101.960], ["M9", 317.528, 107.293], ["M9", 317.528, 139.827],
    ["M9", 317.528, 145.160], ["M9", 317.528, 150.493], ["M9", 317.528, 183.027], ["M9", 317.528, 188.360],
    ["M9", 317.528, 193.693], ["M9", 317.528, 226.227], ["M9", 317.528, 231.560], ["M9", 317.528, 236.893],
    ["M9", 360.728, 10.227], ["M9", 360.728, 15.560], ["M9", 360.728, 20.893], ["M9", 360.728, 53.427],
    ["M9", 360.728, 58.760], ["M9", 360.728, 64.093], ["M9", 360.728, 96.627], ["M9", 360.728, 101.960],
    ["M9", 360.728, 107.293], ["M9", 360.728, 139.827], ["M9", 360.728, 145.160], ["M9", 360.728, 150.493],
    ["M9", 360.728, 183.027], ["M9", 360.728, 188.360], ["M9", 360.728, 193.693], ["M9", 360.728, 226.227],
    ["M9", 360.728, 231.560], ["M9", 360.728, 236.893],
]
sources.VSS = [
    ["M9", 34.128, 29.227], ["M9", 34.128, 34.560], ["M9", 34.128, 39.893], ["M9", 34.128, 72.427],
    ["M9", 34.128, 77.760], ["M9", 34.128, 83.093], ["M9", 34.128, 115.627], ["M9", 34.128, 120.960],
    ["M9", 34.128, 126.293], ["M9", 34.128, 158.827], ["M9", 34.128, 164.160], ["M9", 34.128, 169.493],
    ["M9", 34.128, 202.027], ["M9", 34.128, 207.360], ["M9", 34.128, 212.693], ["M9", 34.128, 245.227],
    ["M9", 34.128, 250.560], ["M9", 34.128, 255.893], ["M9", 77.328, 29.227], ["M9", 77.328, 34.560],
    ["M9", 77.328, 39.893], ["M9", 77.328, 72.427], ["M9", 77.328, 77.760], ["M9", 77.328, 83.093],
    ["M9", 77.328, 115.627], ["M9", 77.328, 120.960], ["M9", 77.328, 126.293], ["M9", 77.328, 158.827],
    ["M9", 77.328, 164.160], ["M9", 77.328, 169.493], ["M9", 77.328, 202.027], ["M9", 77.328, 207.360],
    ["M9", 77.328, 212.693], ["M9", 77.328, 245.227], ["M9", 77.328, 250.560], ["M9", 77.328, 255.893],
    ["M9", 120.528, 29.227], ["M9", 120.528, 34.560], ["M9", 120.528, 39.893], ["M9", 120.528, 72.427],
    ["M9", 120.528, 77.760], ["M9", 120.528, 83.093], ["M9", 120.528, 115.627], ["M9", 120.528, 120.960],
    ["M9", 120.528, 126.293], ["M9", 120.528, 158.827], ["M9", 120.528, 164.160], ["M9", 120.528, 169.493],
    ["M9", 120.528, 202.027], ["M9", 120.528, 207.360], ["M9", 120.528, 212.693], ["M9", 120.528, 245.227],
    ["M9", 120.528, 250.560], ["M9", 120.528, 255.893], ["M9", 163.728, 29.227], ["M9", 163.728, 34.560],
    ["M9", 163.728, 39.893], ["M9", 163.728, 72.427], ["M9", 163.728, 77.760], ["M9", 163.728, 83.093],
    ["M9", 163.728, 115.627], ["M9", 163.728, 120.960], ["M9", 163.728, 126.293], ["M9", 163.728, 158.827],
    ["M9", 163.728, 164.160], ["M9", 163.728, 169.493], ["M9", 163.728, 202.027], ["M9", 163.728, 207.360],
    ["M9", 163.728, 212.693], ["M9", 163.728, 245.227], ["M9", 163.728, 250.560], ["M9", 163.728, 255.893],
    ["M9", 206.928, 29.227], ["M9", 206.928, 34.560], ["M9", 206.928, 39.893], ["M9", 206.928, 72.427],
    ["M9", 206.928, 77.760], ["M9", 206.928, 83.093], ["M9", 206.928, 115.627], ["M9", 206.928, 120.960],
    ["M9", 206.928, 126.293], ["M9", 206.928, 158.827], ["M9", 206.928, 164.160], ["M9", 206.928, 169.493],
    ["M9", 206.928, 202.027], ["M9", 206.928, 207.360], ["M9", 206.928, 212.693], ["M9", 206.928, 245.227],
    ["M9", 206.928, 250.560], ["M9", 206.928, 255.893], ["M9", 250.128, 29.227], ["M9", 250.128, 34.560],
    ["M9", 250.128, 39.893], ["M9", 250.128, 72.427], ["M9", 250.128, 77.760], ["M9", 250.128, 83.093],
    ["M9", 250.128, 115.627], ["M9", 250.128, 120.960], ["M9", 250.128, 126.293], ["M9", 250.128, 158.827],
    ["M9", 250.128, 164.160], ["M9", 250.128, 169.493], ["M9", 250.128, 202.027], ["M9", 250.128, 207.360],
    ["M9", 250.128, 212.693], ["M9", 250.128, 245.227], ["M9", 250.128, 250.560], ["M9", 250.128, 255.893],
    ["M9", 293.328, 29.227], ["M9", 293.328, 34.560], ["M9", 293.328, 39.893], ["M9", 293.328, 72.427],
    ["M9", 293.328, 77.760], ["M9", 293.328, 83.093], ["M9", 293.328, 115.627], ["M9", 293.328, 120.960],
    ["M9", 293.328, 126.293], ["M9", 293.328, 158.827], ["M9", 293.328, 164.160], ["M9", 293.328, 169.493],
    ["M9", 293.328, 202.027], ["M9", 293.328, 207.360], ["M9", 293.328, 212.693], ["M9", 293.328, 245.227],
    ["M9", 293.328, 250.560], ["M9", 293.328, 255.893], ["M9", 336.528, 29.227], ["M9", 336.528, 34.560],
    ["M9", 336.528, 39.893], ["M9", 336.528, 72.427], ["M9", 336.528, 77.760], ["M9", 336.528, 83.093],
    ["M9", 336.528, 115.627], ["M9", 336.528, 120.960], ["M9", 336.528, 126.293], ["M9", 336.528, 158.827],
    ["M9", 336.528, 164.160], ["M9", 336.528, 169.493], ["M9", 336.528, 202.027], ["M9", 336.528, 207.360],
    ["M9", 336.528, 212.693], ["M9", 336.528, 245.227], ["M9", 336.528, 250.560], ["M9", 336.528, 255.893],
    ["M9", 379.728, 29.227], ["M9", 379.728, 34.560], ["M9", 379.728, 39.893], ["M9", 379.728, 72.427],
    ["M9", 379.728, 77.760], ["M9", 379.728, 83.093], ["M9", 379.728, 115.627], ["M9", 379.728, 120.960],
    ["M9", 379.728, 126.293], ["M9", 379.728, 158.827], ["M9", 379.728, 164.160], ["M9", 379.728, 169.493],
    ["M9", 379.728, 202.027], ["M9", 379.728, 207.360], ["M9", 379.728, 212.693], ["M9", 379.728, 245.227],
    ["M9", 379.728, 250.560], ["M9", 379.728, 255.893],
]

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

# AXI4-Lite port bits that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY, unmapped addresses included"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "protection types are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte address within a word selects nothing"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb[3]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable register has bits 31 to 24"

# The wrapper holds only the kit's clock gate cell
[[mutants.keep]]
module = "hsr_clock_gate"
reason = "it instantiates the kit's clock gate cell and has no logic of its own"
