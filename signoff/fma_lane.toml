# fma_lane: sign-off settings of the lane partition
include = "signoff/fma_lane.limits.toml"
design  = "designs/fma_lane.json"

[files]
synth = "build/fma_lane/1_synth.v"
odb   = "build/fma_lane/6_finish.odb"
gds   = "build/fma_lane/6_finish.gds"

[[mode]]
name = "func"
sdc  = ["constraints/fma_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fma_lane_shift.sdc"]

# Lane port budget: 55% of the period outside the lane on every port
[[timing.port]]
name       = "*"
input_pct  = [0, 55]
output_pct = [0, 55]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

[[macro]]
name  = "fakeregfile_128x64"
lib   = { typical = "build/kit/lib/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# Scan enable and scan inputs are wired by the flow, after synthesis
[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
reason = "scan flops are swapped in at the floorplan and stitched by location, and test_mode is 0 in functional use"

# The top's macros, which the lane's bench simulates around it
[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# Power of the sustained workload's measured window, in lane 0
[power]
workload = "test=workload"
from_ns  = "fma_per_cycle_start_ns"
to_ns    = "fma_per_cycle_end_ns"
