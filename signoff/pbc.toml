include = "signoff/pbc.limits.toml"
design = "design.json"

[files]
synth = "build/pbc/synth/pbc.v"
def = "build/pbc/final/pbc.def"
gds = "build/pbc/final/pbc.gds"

[[mode]]
name = "func"
sdc = ["constraints/pbc_func.sdc", "constraints/pbc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbc_shift.sdc"]

# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted without the clock and released through the two stages of pbc_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the kit has no scan flop with an asynchronous clear, so the two stages of pbc_sync stay out of the chains and shift keeps the same synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement, so the RTL has the scan ports but no chains"

# supply pads, 16 um for each rail on a 50 um pitch with the rails staggered, over a
# 600 by 120 um outline; each pad feeds the M9 strap of its rail that runs under its
# centre, at three points along the pad
[power]
sources.VDD = [
  ["M9", 25.0, 19.0], ["M9", 25.0, 25.0], ["M9", 25.0, 31.0],
  ["M9", 75.0, 19.0], ["M9", 75.0, 25.0], ["M9", 75.0, 31.0],
  ["M9", 125.0, 19.0], ["M9", 125.0, 25.0], ["M9", 125.0, 31.0],
  ["M9", 175.0, 19.0], ["M9", 175.0, 25.0], ["M9", 175.0, 31.0],
  ["M9", 225.0, 19.0], ["M9", 225.0, 25.0], ["M9", 225.0, 31.0],
  ["M9", 275.0, 19.0], ["M9", 275.0, 25.0], ["M9", 275.0, 31.0],
  ["M9", 325.0, 19.0], ["M9", 325.0, 25.0], ["M9", 325.0, 31.0],
  ["M9", 375.0, 19.0], ["M9", 375.0, 25.0], ["M9", 375.0, 31.0],
  ["M9", 425.0, 19.0], ["M9", 425.0, 25.0], ["M9", 425.0, 31.0],
  ["M9", 475.0, 19.0], ["M9", 475.0, 25.0], ["M9", 475.0, 31.0],
  ["M9", 525.0, 19.0], ["M9", 525.0, 25.0], ["M9", 525.0, 31.0],
  ["M9", 575.0, 19.0], ["M9", 575.0, 25.0], ["M9", 575.0, 31.0],
  ["M9", 25.0, 69.0], ["M9", 25.0, 75.0], ["M9", 25.0, 81.0],
  ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0],
  ["M9", 125.0, 69.0], ["M9", 125.0, 75.0], ["M9", 125.0, 81.0],
  ["M9", 175.0, 69.0], ["M9", 175.0, 75.0], ["M9", 175.0, 81.0],
  ["M9", 225.0, 69.0], ["M9", 225.0, 75.0], ["M9", 225.0, 81.0],
  ["M9", 275.0, 69.0], ["M9", 275.0, 75.0], ["M9", 275.0, 81.0],
  ["M9", 325.0, 69.0], ["M9", 325.0, 75.0], ["M9", 325.0, 81.0],
  ["M9", 375.0, 69.0], ["M9", 375.0, 75.0], ["M9", 375.0, 81.0],
  ["M9", 425.0, 69.0], ["M9", 425.0, 75.0], ["M9", 425.0, 81.0],
  ["M9", 475.0, 69.0], ["M9", 475.0, 75.0], ["M9", 475.0, 81.0],
  ["M9", 525.0, 69.0], ["M9", 525.0, 75.0], ["M9", 525.0, 81.0],
  ["M9", 575.0, 69.0], ["M9", 575.0, 75.0], ["M9", 575.0, 81.0],
]
sources.VSS = [
  ["M9", 50.0, 44.0], ["M9", 50.0, 50.0], ["M9", 50.0, 56.0],
  ["M9", 100.0, 44.0], ["M9", 100.0, 50.0], ["M9", 100.0, 56.0],
  ["M9", 150.0, 44.0], ["M9", 150.0, 50.0], ["M9", 150.0, 56.0],
  ["M9", 200.0, 44.0], ["M9", 200.0, 50.0], ["M9", 200.0, 56.0],
  ["M9", 250.0, 44.0], ["M9", 250.0, 50.0], ["M9", 250.0, 56.0],
  ["M9", 300.0, 44.0], ["M9", 300.0, 50.0], ["M9", 300.0, 56.0],
  ["M9", 350.0, 44.0], ["M9", 350.0, 50.0], ["M9", 350.0, 56.0],
  ["M9", 400.0, 44.0], ["M9", 400.0, 50.0], ["M9", 400.0, 56.0],
  ["M9", 450.0, 44.0], ["M9", 450.0, 50.0], ["M9", 450.0, 56.0],
  ["M9", 500.0, 44.0], ["M9", 500.0, 50.0], ["M9", 500.0, 56.0],
  ["M9", 550.0, 44.0], ["M9", 550.0, 50.0], ["M9", 550.0, 56.0],
  ["M9", 50.0, 94.0], ["M9", 50.0, 100.0], ["M9", 50.0, 106.0],
  ["M9", 100.0, 94.0], ["M9", 100.0, 100.0], ["M9", 100.0, 106.0],
  ["M9", 150.0, 94.0], ["M9", 150.0, 100.0], ["M9", 150.0, 106.0],
  ["M9", 200.0, 94.0], ["M9", 200.0, 100.0], ["M9", 200.0, 106.0],
  ["M9", 250.0, 94.0], ["M9", 250.0, 100.0], ["M9", 250.0, 106.0],
  ["M9", 300.0, 94.0], ["M9", 300.0, 100.0], ["M9", 300.0, 106.0],
  ["M9", 350.0, 94.0], ["M9", 350.0, 100.0], ["M9", 350.0, 106.0],
  ["M9", 400.0, 94.0], ["M9", 400.0, 100.0], ["M9", 400.0, 106.0],
  ["M9", 450.0, 94.0], ["M9", 450.0, 100.0], ["M9", 450.0, 106.0],
  ["M9", 500.0, 94.0], ["M9", 500.0, 100.0], ["M9", 500.0, 106.0],
  ["M9", 550.0, 94.0], ["M9", 550.0, 100.0], ["M9", 550.0, 106.0],
]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "pbc_lane"
lef = "build/pbc_lane/views/pbc_lane.lef"
gds = "build/pbc_lane/final/pbc_lane.gds"
lib = { slow = "build/pbc_lane/views/pbc_lane_SS.lib", typical = "build/pbc_lane/views/pbc_lane_TT.lib", fast = "build/pbc_lane/views/pbc_lane_FF.lib" }

[[macro]]
name = "pbc_packer"
lef = "build/pbc_packer/views/pbc_packer.lef"
gds = "build/pbc_packer/final/pbc_packer.gds"
lib = { slow = "build/pbc_packer/views/pbc_packer_SS.lib", typical = "build/pbc_packer/views/pbc_packer_TT.lib", fast = "build/pbc_packer/views/pbc_packer_FF.lib" }
