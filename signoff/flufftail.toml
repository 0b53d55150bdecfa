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

# Bumps at a 50 um pitch, VDD and VSS alternating in both directions, centred
# at x 5, 55, 105, 155 and 205 and y 25, 75 and 125, VDD at (5, 25). Each 16 um
# pad feeds every M9 strap of its net that lies wholly beneath it (M9 pairs
# repeat every 6 um, VSS from x 5 and VDD from x 8), at three points across
# the pad. Power is that of the sustained workload's measured window.
[power]
workload = "test=workload"
from_ns  = "fma_per_cycle_start_ns"
to_ns    = "fma_per_cycle_end_ns"
sources.VDD = [
    ["M9", 8.0, 19], ["M9", 8.0, 25], ["M9", 8.0, 31],
    ["M9", 98.0, 19], ["M9", 98.0, 25], ["M9", 98.0, 31],
    ["M9", 104.0, 19], ["M9", 104.0, 25], ["M9", 104.0, 31],
    ["M9", 110.0, 19], ["M9", 110.0, 25], ["M9", 110.0, 31],
    ["M9", 200.0, 19], ["M9", 200.0, 25], ["M9", 200.0, 31],
    ["M9", 206.0, 19], ["M9", 206.0, 25], ["M9", 206.0, 31],
    ["M9", 212.0, 19], ["M9", 212.0, 25], ["M9", 212.0, 31],
    ["M9", 50.0, 69], ["M9", 50.0, 75], ["M9", 50.0, 81],
    ["M9", 56.0, 69], ["M9", 56.0, 75], ["M9", 56.0, 81],
    ["M9", 62.0, 69], ["M9", 62.0, 75], ["M9", 62.0, 81],
    ["M9", 152.0, 69], ["M9", 152.0, 75], ["M9", 152.0, 81],
    ["M9", 158.0, 69], ["M9", 158.0, 75], ["M9", 158.0, 81],
    ["M9", 8.0, 119], ["M9", 8.0, 125], ["M9", 8.0, 131],
    ["M9", 98.0, 119], ["M9", 98.0, 125], ["M9", 98.0, 131],
    ["M9", 104.0, 119], ["M9", 104.0, 125], ["M9", 104.0, 131],
    ["M9", 110.0, 119], ["M9", 110.0, 125], ["M9", 110.0, 131],
    ["M9", 200.0, 119], ["M9", 200.0, 125], ["M9", 200.0, 131],
    ["M9", 206.0, 119], ["M9", 206.0, 125], ["M9", 206.0, 131],
    ["M9", 212.0, 119], ["M9", 212.0, 125], ["M9", 212.0, 131],
]
sources.VSS = [
    ["M9", 53.0, 19], ["M9", 53.0, 25], ["M9", 53.0, 31],
    ["M9", 59.0, 19], ["M9", 59.0, 25], ["M9", 59.0, 31],
    ["M9", 149.0, 19], ["M9", 149.0, 25], ["M9", 149.0, 31],
    ["M9", 155.0, 19], ["M9", 155.0, 25], ["M9", 155.0, 31],
    ["M9", 161.0, 19], ["M9", 161.0, 25], ["M9", 161.0, 31],
    ["M9", 5.0, 69], ["M9", 5.0, 75], ["M9", 5.0, 81],
    ["M9", 11.0, 69], ["M9", 11.0, 75], ["M9", 11.0, 81],
    ["M9", 101.0, 69], ["M9", 101.0, 75], ["M9", 101.0, 81],
    ["M9", 107.0, 69], ["M9", 107.0, 75], ["M9", 107.0, 81],
    ["M9", 203.0, 69], ["M9", 203.0, 75], ["M9", 203.0, 81],
    ["M9", 209.0, 69], ["M9", 209.0, 75], ["M9", 209.0, 81],
    ["M9", 53.0, 119], ["M9", 53.0, 125], ["M9", 53.0, 131],
    ["M9", 59.0, 119], ["M9", 59.0, 125], ["M9", 59.0, 131],
    ["M9", 149.0, 119], ["M9", 149.0, 125], ["M9", 149.0, 131],
    ["M9", 155.0, 119], ["M9", 155.0, 125], ["M9", 155.0, 131],
    ["M9", 161.0, 119], ["M9", 161.0, 125], ["M9", 161.0, 131],
]
