# flufftail: sign-off settings of the top level
include = "signoff/flufftail.limits.toml"
design  = "designs/flufftail.json"

[files]
synth = "build/flufftail/1_synth.v"
odb   = "build/flufftail/6_finish.odb"
gds   = "build/flufftail/6_finish.gds"

[[mode]]
name = "func"
sdc  = ["constraints/flufftail_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/flufftail_shift.sdc"]

# The link and register port budgets hold in shift too
[[timing.port]]
name      = "sched_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "ld_*"
modes     = ["shift"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = "st_*"
modes     = ["shift"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Test ports: a quarter of the clk period outside the block
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name      = "test_mode"
input_pct = [0, 25]

# Resets are asynchronous and bounded by set_max_delay
[[timing.port]]
name     = "rst*"
input_ns = [0.0, 0.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fma_lane"
lef  = "build/fma_lane/abstract/fma_lane.lef"
lib  = { slow = "build/fma_lane/abstract/fma_lane_SS.lib", typical = "build/fma_lane/abstract/fma_lane_TT.lib", fast = "build/fma_lane/abstract/fma_lane_FF.lib" }

# The lanes' banks are simulated from their model at this level too
[[macro]]
name  = "fakeregfile_128x64"
lib   = { typical = "build/kit/lib/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
lib   = { typical = "build/kit/lib/fakeregfile_32x46.lib" }
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lib   = { typical = "build/kit/lib/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

# Scan enable and scan inputs are wired by the flow, after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
reason = "scan flops are swapped in at the floorplan and stitched by location, and test_mode is 0 in functional use"
