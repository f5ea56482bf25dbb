# ketch_mwd, idle power run at the 133.33 MHz grade

# Included files cannot override each other, so every section but [power]
# repeats signoff/ketch_mwd_133.toml and must be kept in step with it.
include = "signoff/ketch_mwd_133.limits.toml"
design = "designs/ketch_mwd_133.json"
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
vars = { MWD_PERIOD_NS = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/ketch_mwd.shift.sdc"]

# scan capture: one pulse at the shift rate, scan_en free
[[mode]]
name = "capture"
sdc = ["constraints/ketch_mwd.capture.sdc"]

[[timing.clock]]
name = "clk_ctl"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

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

# read data carries 24-bit pixels in 32-bit words; the top byte of each
# word is not part of the frame buffer format
[[allow]]
what = "unread_input"
names = ["mem_rdata[31]", "mem_rdata[30]", "mem_rdata[29]", "mem_rdata[28]", "mem_rdata[27]", "mem_rdata[26]", "mem_rdata[25]", "mem_rdata[24]",
         "mem_rdata[63]", "mem_rdata[62]", "mem_rdata[61]", "mem_rdata[60]", "mem_rdata[59]", "mem_rdata[58]", "mem_rdata[57]", "mem_rdata[56]",
         "mem_rdata[95]", "mem_rdata[94]", "mem_rdata[93]", "mem_rdata[92]", "mem_rdata[91]", "mem_rdata[90]", "mem_rdata[89]", "mem_rdata[88]",
         "mem_rdata[127]", "mem_rdata[126]", "mem_rdata[125]", "mem_rdata[124]", "mem_rdata[123]", "mem_rdata[122]", "mem_rdata[121]", "mem_rdata[120]"]
reason = "bits 31:24 of each 32-bit pixel word are unused by the frame buffer format"

# control registers are 32-bit words, so the byte offset is not decoded
[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "AXI4-Lite registers are word aligned; the two low address bits are ignored"

# each reset passes a two-stage synchronizer on edges of its own clock (clk
# for rst_n, clk_ctl for rst_ctl_n) at assertion and at release; in
# test_mode the synchronizers are bypassed
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.stage"]
modes = ["func"]
reason = "core reset, asserted and released through a two-stage synchronizer of clk"

[[crossing]]
scheme = "reset"
from = ["rst_ctl_n"]
to = ["u_reset_ctl.stage"]
modes = ["func"]
reason = "control port reset, asserted and released through a two-stage synchronizer of clk_ctl"

# read bursts start on 16-byte beats and are at most 16 beats long
[[allow]]
what = "constant_output"
names = ["mem_araddr[0]", "mem_araddr[1]", "mem_araddr[2]", "mem_araddr[3]", "mem_arlen[4]", "mem_arlen[5]", "mem_arlen[6]", "mem_arlen[7]"]
reason = "AXI4 read addresses are aligned to the 128-bit beat and bursts are 16 beats at most"

# Full-width pairs at two pixels a cycle, in the full_rate run: no stall
# cycle over the second frame's frame-cycles window beyond the cycle that
# starting the frame takes. bench_frame_cycles stays the locked limits' goal.
[[goal]]
figure = "bench_wide_text_stall_cycles"
max = 0

[[goal]]
figure = "bench_wide_stripes_stall_cycles"
max = 0

[[goal]]
figure = "bench_wide_dots_stall_cycles"
max = 0
