# ECO of one level (DESIGN_NAME) on its routed database: a repair round on
# the router's estimate, then a round of fixes found on the extracted wires

source flow/$::env(DESIGN_NAME)/setup.tcl
set ::clock_tree_built 1
load_stage $results/route/$design.odb func
set db [ord::get_db]
file mkdir $results/eco

# repair on the global routes
# Sign-off's slow corner reads long nets across the top, such as the reset
# tree and partition outputs to the counters, up to 0.48 ns slower than this
# estimate, so setup repair keeps 0.6 ns.
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 20
repair_timing -setup -setup_margin 0.6
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $route_top_layer

# extracted wires, back into the timer
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco/$design.spef
if {[info exists ::env(CORNERS)]} {
    foreach name $::env(CORNERS) {
        read_spef -corner $name $results/eco/$design.spef
    }
} else {
    read_spef $results/eco/$design.spef
}

# SRAM inputs near their slew limit
# The SRAM's inputs allow 0.595 ns at the slow corner, and sign-off's
# extraction reads their wires some 6% slower than ours, so every input over
# 0.5 ns gets a buffer right at its pin.
set slow_pins {}
foreach cell [get_cells -filter "ref_name == $sram" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin slew_max] > 0.5} {
            lappend slow_pins $pin
        }
    }
}

# drive-1 cells near their 0.3 pF load limit
# Sign-off's slow corner takes wire capacitance 12% above this extraction,
# so a drive-1 cell that drives over 0.255 pF here becomes its drive-2 twin.
set heavy {}
foreach net [get_nets *] {
    set load [get_property $net capacitance]
    if {$load <= 0.255} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_property $pin instance]]
        set master [[$inst getMaster] getName]
        if {[regsub {_1$} $master _2 twin] && [$db findMaster $twin] ne "NULL"} {
            lappend heavy $inst $twin $load
        }
    }
}

global_route -start_incremental
set count 0
foreach pin $slow_pins {
    puts "eco: buffer at [get_full_name $pin], slew [format %.3f [get_property $pin slew_max]] ns"
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
        -buffer_name sram_input_$count -net_name sram_input_$count
    incr count
}
foreach {inst twin load} $heavy {
    puts "eco: [$inst getName] to $twin, load [format %.3f $load] pF"
    $inst swapMaster [$db findMaster $twin]
}
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $route_top_layer

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas

write_db $results/eco/$design.odb
