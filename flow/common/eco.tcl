# ECO of one level (DESIGN_NAME) on its routed database: slew, load and
# timing repair, then routing of the touched nets only

source flow/$::env(DESIGN_NAME)/setup.tcl
set ::clock_tree_built 1
load_stage $results/route/$design.odb func

# SRAM inputs near their slew limit
# The SRAM's inputs allow 0.595 ns at the slow corner, and sign-off's
# extraction reads their wires some 6% slower than ours, so every input over
# 0.5 ns on the extracted wires gets a buffer right at its pin.
file mkdir $results/eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco/$design.spef
if {[info exists ::env(CORNERS)]} {
    foreach name $::env(CORNERS) {
        read_spef -corner $name $results/eco/$design.spef
    }
} else {
    read_spef $results/eco/$design.spef
}
set slow_pins {}
foreach cell [get_cells -filter "ref_name == $sram" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin slew_max] > 0.5} {
            lappend slow_pins $pin
        }
    }
}

remove_fillers
global_route -start_incremental
set count 0
foreach pin $slow_pins {
    set name [get_full_name $pin]
    puts "eco: buffer at $name, slew [format %.3f [get_property $pin slew_max]] ns"
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
        -buffer_name sram_input_$count -net_name sram_input_$count
    incr count
}
estimate_parasitics -global_routing

# Routed wires came out longer than the placement estimate on some pins into
# the SRAMs, whose slew limit is tighter than the cells' own, so repair keeps
# a margin here.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $route_top_layer
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas

write_db $results/eco/$design.odb
