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
gds  = "build/fma_lane/6_finish.gds"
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

# Crossings between clk_reg and clk, all in the register port, and the resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_reg_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through the two-flop reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.request_held_reg", "u_register_port.acknowledge_reg"]
reason = "request and acknowledge levels, each held until the other side's answer"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.port_write_reg", "u_register_port.port_address[*]_reg", "u_register_port.port_wdata[*]_reg"]
reason = "held from the request's capture until the next request, and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.read_data[*]_reg"]
reason = "stable while the acknowledge is high, and taken behind the gate enabled by the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "held at 0 in functional use and at 1 in test, never changed while the clocks run"

# Bumps at a 50 um pitch, VDD and VSS alternating in both directions, with
# columns on the M9 straps (x 8.2, 58.2, 108.2, 158.2, 208.2) and rows at y 25,
# 75 and 125. Each 16 um pad feeds the one strap of its net beneath it, at
# three points across the pad. Power is that of the sustained workload's
# measured window.
[power]
workload = "test=workload"
from_ns  = "fma_per_cycle_start_ns"
to_ns    = "fma_per_cycle_end_ns"
sources.VDD = [
    ["M9", 8.2, 19], ["M9", 8.2, 25], ["M9", 8.2, 31],
    ["M9", 108.2, 19], ["M9", 108.2, 25], ["M9", 108.2, 31],
    ["M9", 208.2, 19], ["M9", 208.2, 25], ["M9", 208.2, 31],
    ["M9", 58.2, 69], ["M9", 58.2, 75], ["M9", 58.2, 81],
    ["M9", 158.2, 69], ["M9", 158.2, 75], ["M9", 158.2, 81],
    ["M9", 8.2, 119], ["M9", 8.2, 125], ["M9", 8.2, 131],
    ["M9", 108.2, 119], ["M9", 108.2, 125], ["M9", 108.2, 131],
    ["M9", 208.2, 119], ["M9", 208.2, 125], ["M9", 208.2, 131],
]
sources.VSS = [
    ["M9", 55.0, 19], ["M9", 55.0, 25], ["M9", 55.0, 31],
    ["M9", 155.0, 19], ["M9", 155.0, 25], ["M9", 155.0, 31],
    ["M9", 5.0, 69], ["M9", 5.0, 75], ["M9", 5.0, 81],
    ["M9", 105.0, 69], ["M9", 105.0, 75], ["M9", 105.0, 81],
    ["M9", 205.0, 69], ["M9", 205.0, 75], ["M9", 205.0, 81],
    ["M9", 55.0, 119], ["M9", 55.0, 125], ["M9", 55.0, 131],
    ["M9", 155.0, 119], ["M9", 155.0, 125], ["M9", 155.0, 131],
]
