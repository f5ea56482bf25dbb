# mwd_partition, idle power run at the 133.33 MHz grade

# Included files cannot override each other, so every section but [power]
# repeats signoff/mwd_partition_133.toml and must be kept in step with it.
include = "signoff/mwd_partition_133.limits.toml"
design = "designs/mwd_partition_133.json"

# build folder of the layout; CI builds into another
[vars]
build = "build"

[files]
synth = "$build/mwd_partition/synth/mwd_partition.v"
def = "$build/mwd_partition/final/mwd_partition.def"
gds = "$build/mwd_partition/final/mwd_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/mwd_partition.func.sdc"]
vars = { MWD_PERIOD_NS = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/mwd_partition.shift.sdc"]

# scan capture: one pulse at the shift rate, scan_en free
[[mode]]
name = "capture"
sdc = ["constraints/mwd_partition.capture.sdc"]

[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the lanes come from top registers on the spine and the records go to
# top registers; the derivation is in the constraints document
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift and capture at 25 MHz: 40% of the period on every port
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after a first placement"

# power while the control port is polled with no pixels, for 20,000
# cycles after the first frame
[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"

# the tracker's join rule when bank 0's candidate arrives first
[[extra_bench]]
top = "mwd_join_order_tb"
files = ["tb/mwd_join_order_tb.sv"]
plusargs = ["+test=join_order"]
