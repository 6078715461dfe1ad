include = "signoff/pbc_lane.limits.toml"
design = "designs/pbc_lane.json"

[files]
synth = "build/pbc_lane/synth/pbc_lane.v"
def = "build/pbc_lane/final/pbc_lane.def"
gds = "build/pbc_lane/final/pbc_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/pbc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbc_lane_shift.sdc"]

# port budgets of the partition, 650 ps outside in func so that each side of a hop keeps about 160 ps
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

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

# workload power of release 2.0: the estimate made from the counted port accesses
# before the first gated build, which saves more than 15% on release 1.1
[[goal]]
figure = "power_mw"
max = 48.6


# the lane's recorded ports in a run of separate quads, which holds code bits for packing in
# states the released bench rarely reaches; every output is compared at every cycle
[[extra_bench]]
top = "pbc_tb_lane_replay"
files = ["tb/pbc_tb_lane_replay.sv"]
plusargs = ["+trace=tests/rate/quads_lanes_lane0.trace", "+trace=tests/rate/mixed_gaps_lane4.trace", "+trace=tests/rate/workload_lane0.trace"]

# records reach stage 5 two cycles apart at the least, so the cycle after a hold of code in
# the pack never brings a second record to hold while the first's bits are young
[[coverage.exclude]]
module = "pbc_lane_output"
text = ["pack_age <= (pack_firsts != 2'd0) ? pack_age + 2'd1 : head_age + 2'd1;"]
reason = "a second hold in the cycle after the first needs records at stage 5 in two cycles in a row, and issue spaces them by two"

# the pack register's gate opens only for a load, except in scan shift
[[coverage.exclude]]
module = "pbc_lane_output"
text = ["end else if (hold_join) begin"]
reason = "the pack register is clocked without a load only while scan_en is high, which the functional bench never drives"
