include = "signoff/ketch_mwd.limits.toml"
design = "designs/ketch_mwd.json"
patience = 4

# clk_ctl is clk divided by two in the chip's clock generator; its edges
# coincide with every other edge of clk at the pins
related_clocks = [["clk", "clk_ctl"]]

# build folder of the layout; CI builds into another
[vars]
build = "build"

[files]
synth = "$build/ketch_mwd/synth/ketch_mwd.v"
def = "$build/ketch_mwd/final/ketch_mwd.def"
gds = "$build/ketch_mwd/final/ketch_mwd.gds"

[[mode]]
name = "func"
sdc = ["constraints/ketch_mwd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ketch_mwd.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "mwd_partition"
lef = "$build/mwd_partition/views/mwd_partition.lef"
gds = "$build/mwd_partition/final/mwd_partition.gds"
lib = { slow = "$build/mwd_partition/views/mwd_partition_slow.lib", typical = "$build/mwd_partition/views/mwd_partition_typ.lib", fast = "$build/mwd_partition/views/mwd_partition_fast.lib" }

# scan and test ports in functional mode, and the drive and load of every
# port; the interface budgets are the specification's, above
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift at 25 MHz: 40% of the period on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after a first placement"

# power of the sustained run between the second frame's first and last
# accepted beats, so that the pixel path is at its full rate throughout
[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
