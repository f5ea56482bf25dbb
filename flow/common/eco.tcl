# ECO of one level (DESIGN_NAME) on its routed database: timing repair on
# the extracted wires, and routing of the touched nets only

source flow/$::env(DESIGN_NAME)/setup.tcl
set ::clock_tree_built 1
load_stage $results/route/$design.odb func

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
puts "eco: before, worst setup slack $setup_slack ns, hold $hold_slack ns"

if {$setup_slack < 0 || $hold_slack < 0} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -hold -setup_margin 0.0 -hold_margin 0.02
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $route_top_layer
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
} else {
    puts "eco: nothing to repair"
}

file mkdir $results/eco
write_db $results/eco/$design.odb
