# ECO of one level (DESIGN_NAME) on its routed database: repair rounds on
# the extracted wires, timed at the slow and fast corners as sign-off times
# them. MODE=shift takes the result on to a hold round in scan shift.

source flow/$::env(DESIGN_NAME)/setup.tcl
set ::clock_tree_built 1
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
if {$mode eq "func"} {
    load_stage $results/route/$design.odb func
} else {
    load_stage $results/eco/$design.odb $mode
}
file mkdir $results/eco

# Margins over sign-off's limits. The extraction and its corner scaling are
# sign-off's own, and our extractor reads small nets some 6% heavier than
# sign-off's, so the margins only cover the nets that a round reroutes. The
# correlation report compares final timing with sign-off's, path by path.
set slew_margin 6
set cap_margin 6
set setup_margin 0.05
set hold_margin 0.05

proc eco_round {name {repairs {design setup hold}}} {
    global results design route_top_layer slew_margin cap_margin setup_margin hold_margin
    extract_corners $results/eco/$name
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $results/eco/${name}_$corner.spef
    }
    utl::info FLW 41 "ECO $name: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns on the extracted wires"

    remove_fillers
    global_route -start_incremental
    if {$name eq "round1" && [llength [info procs before_eco_repair]]} {
        before_eco_repair
    }
    if {"design" in $repairs} {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    if {"setup" in $repairs} {
        repair_timing -setup -setup_margin $setup_margin
    }
    repair_timing -hold -hold_margin $hold_margin
    if {[llength [info procs before_eco_placement]]} {
        before_eco_placement
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $route_top_layer
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}

# The second round mends what the first one's new wires broke. Scan shift
# runs at 25 MHz, so only its hold needs a round: the port paths that are
# crossings in functional mode are timed there.
if {$mode eq "func"} {
    eco_round round1
    eco_round round2
} else {
    eco_round $mode {}
}
check_antennas

write_db $results/eco/$design.odb
