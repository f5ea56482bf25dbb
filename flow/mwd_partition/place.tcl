# mwd_partition: placement, scan stitching and repair

source flow/mwd_partition/setup.tcl
load_stage $results/floorplan/$design.odb func

set density 0.62

# Synthesis buffers come out before the first placement, so that repair
# buffers each net for the places its cells end up at.
remove_buffers

# first placement, for the chains
global_placement -density $density
scan_stitch {clk {0 1 2 3}} {}

# a buffer at every port that switches, placed with the rest
# Outputs get a strong one, since the top carries some of them across the
# die to its counters and merge.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell sg13g2_buf_4
tie_each_port

# placement with the chains in
# The timed placement only weights nets: it keeps none of the buffers that it
# tries while the cells are still spread out, and repair_design buffers the
# final places.
global_placement -timing_driven -incremental -density $density \
    -keep_resize_below_overflow 0

# the reset as a designed tree from its port's buffer, ahead of repair
source flow/common/reset_tree.tcl
build_reset_tree [reset_net_after [list [[ord::get_db_block] findNet rst_n]]] reset_tree

# spare cells for metal-only changes
source flow/common/spares.tcl
place_spares 13

estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# With the clock still ideal, the SRAM inputs' hold times (0.39 ns at the
# fast corner) read as misses that the tree's SRAM lead later removes, and
# the end of setup repair put delay cells on two A_DIN pins for them. Their
# hold is repaired once the tree is built.
set_false_path -hold -to [get_pins -hierarchical *u_sram.u_macro/A_*]

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

file mkdir $results/place
write_db $results/place/$design.odb
write_def $results/place/$design.def
write_verilog $results/place/$design.v

report_stage place func
