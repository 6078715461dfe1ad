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
