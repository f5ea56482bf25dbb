# ECO of one level (DESIGN_NAME) on its routed database: repair rounds on
# the extracted wires, timed at the slow and fast corners as sign-off times
# them. MODE=shift takes the result on to a hold round in scan shift.

source flow/$::env(DESIGN_NAME)/setup.tcl
set ::clock_tree_built 1
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
# A level may put a stage of its own between routing and the ECO
# (eco_start in its setup).
set start route
if {[info exists eco_start]} {
    set start $eco_start
}
if {$mode eq "func"} {
    load_stage $results/$start/$design.odb func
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

# Hold is repaired to 0.065 ns over the uncertainty. At 0.05 ns the fast
# corner's worst hold came out 0.105 ns in the partition and 0.090 ns at the
# top's record outputs, and flat timing, whose port reference is a register
# inside a partition with less common clock path, read those outputs 0.02 ns
# lower still.
set hold_margin 0.065

# A level whose timing target asks for more setup slack than the repair
# leaves on its own sets eco_setup_margin in its setup. Without it the
# repair stops at +0.05 ns, and a weak gate on a long routed wire keeps
# whatever slack the placement gave it.
if {[info exists eco_setup_margin]} {
    set setup_margin $eco_setup_margin
}

# Gates that the repair leaves within its margin get a diode beside their
# pin. The repair can't mend a gate at the end of a long TopMetal1 wire,
# with no layer above for a jumper, and adds no diode there either. SRAM
# inputs count as gates here; a partition's pins have their own diodes.
proc margin_diode_pins {margin report} {
    check_antennas -verbose -report_file $report
    set block [ord::get_db_block]
    set share [expr {1 - $margin / 100.0}]
    set pins {}
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[regexp {^  Pin: +(\S+) \(} $line -> pin]} {
            continue
        } elseif {[regexp {^      (?:Partial|Cumulative) area ratio: +(\S+)$} $line -> ratio]} {
            continue
        } elseif {![regexp {^      Required ratio: +(\S+) \((?:Gate|Cumulative) area\)} $line -> required]} {
            continue
        }
        if {$required > 0 && $ratio > $share * $required} {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || $iterm in $pins} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] || [$master getName] eq $::sram} {
                lappend pins $iterm
            }
        }
    }
    close $in
    return $pins
}

proc place_margin_diodes {pins} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    foreach iterm $pins {
        set name "antenna_margin_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
        regsub -all {[^A-Za-z0-9_]} $name _ name
        while {[$block findInst $name] ne "NULL"} {
            append name _
        }
        set box [$iterm getBBox]
        set cell [odb::dbInst_create $block $diode $name]
        $cell setLocation [$box xMin] [$box yMin]
        $cell setOrient [[$iterm getInst] getOrient]
        $cell setPlacementStatus PLACED

        # the reset tree's nets are dont_touch, and a diode changes no timing
        set net [$iterm getNet]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$cell findITerm A] connect $net
        $net setDoNotTouch $kept
    }
    utl::info FLW 45 "Placed [llength $pins] antenna diodes beside gates within the antenna margin."
}

# A buffer ahead of each endpoint whose hold slack at the fast corner lies
# under the level's floor, where its setup has room for it. The repair's
# margin counts for every path, and raising it took several times the
# buffers for the same few endpoints.
proc raise_hold_floor {floor} {
    set count 0
    foreach path [find_timing_paths -path_delay min -slack_max $floor \
                      -group_path_count 100 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[catch {get_cells -of_objects $pin}] || [get_property $pin slack_max] < 1.0} {
            continue
        }
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -buffer_name hold -net_name hold
        incr count
    }
    utl::info FLW 93 "Hold floor: $count buffers ahead of endpoints under [format %.3f $floor] ns."
}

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
    if {[info exists ::hold_floor] && "setup" in $repairs} {
        raise_hold_floor $::hold_floor
    }
    if {[llength [info procs before_eco_placement]]} {
        before_eco_placement
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $route_top_layer

    # The router cures antennas only up to the kit's ratios, so the nets
    # that a round reroutes can end just under them. They get the routing
    # stage's repair with margin again.
    repair_antennas -ratio_margin 15
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $route_top_layer
    set pins [margin_diode_pins 15 $results/eco/antenna.rpt]
    if {[llength $pins]} {
        global_route -start_incremental
        place_margin_diodes $pins
        detailed_placement
        global_route -end_incremental
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer $route_top_layer
    }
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
