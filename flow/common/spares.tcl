# Spare cell clusters for metal-only functional changes

# one cluster: kind, cell and how many
set ::spare_mix {
    inv   sg13g2_inv_2     2
    buf   sg13g2_buf_4     1
    nand  sg13g2_nand2_2   1
    nor   sg13g2_nor2_2    1
    xnor  sg13g2_xnor2_1   1
    mux   sg13g2_mux2_2    1
    aoi   sg13g2_a21oi_2   1
    oai   sg13g2_o21ai_1   1
    flop  sg13g2_sdfrbp_1  1
}
set ::spare_tie sg13g2_tielo
set ::spare_tie_fanout 8
set ::spare_rows 4
set ::spare_gate_cell sg13g2_slgcp_1

proc spare_distance {x0 y0 x1 y1} {
    expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

# Places where a block of `rows` rows and `length` can stand: {x_min x_max y}
# for its lower left corner, the rows being cut around the macros.
proc spare_segments {length rows} {
    set block [ord::get_db_block]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set runs {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend runs [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set segments {}
    dict for {y row_runs} $runs {
        foreach run $row_runs {
            lassign $run x_min x_max
            for {set above 1} {$above < $rows} {incr above} {
                set upper_y [expr {$y + $above * $height}]
                set overlap {}
                if {[dict exists $runs $upper_y]} {
                    foreach upper [dict get $runs $upper_y] {
                        set low [expr {max($x_min, [lindex $upper 0])}]
                        set high [expr {min($x_max, [lindex $upper 1])}]
                        if {$high - $low >= $length} {
                            set overlap [list $low $high]
                        }
                    }
                }
                if {$overlap eq ""} {
                    set x_max $x_min
                    break
                }
                lassign $overlap x_min x_max
            }
            if {$x_max - $x_min >= $length} {
                lappend segments [list $x_min [expr {$x_max - $length}] $y]
            }
        }
    }
    if {![llength $segments]} {
        utl::error FLW 85 "Spares: no place of $rows rows for a cluster."
    }
    return $segments
}

# The block centre nearest a point among the segments, on the sites' grid.
proc spare_snap {segments x y length rows} {
    set block [ord::get_db_block]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set half_height [expr {$rows * [[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
    set best ""
    set best_distance 0
    foreach segment $segments {
        lassign $segment x_min x_max y_low
        set left [expr {min(max($x - $length / 2, $x_min), $x_max)}]
        set left [expr {$x_min + ($left - $x_min) / $site * $site}]
        set distance [expr {abs($left + $length / 2 - $x) + abs($y_low + $half_height - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list [expr {$left + $length / 2}] [expr {$y_low + $half_height}]]
            set best_distance $distance
        }
    }
    return $best
}

# Farthest-point centres from one first register, then rounds that move each
# centre to the middle of its registers. The middle is taken along the
# diagonals (x + y and x - y), where the Manhattan distance is the larger of
# the two offsets, and then moved to the nearest place that a cluster fits.
# Returns {radius centres} of the round whose farthest register is nearest.
proc spare_rounds {xs ys count first segments length rows} {
    set centres [list [spare_snap $segments [lindex $xs $first] [lindex $ys $first] $length $rows]]
    set nearest [lmap x $xs y $ys {spare_distance $x $y {*}[lindex $centres 0]}]
    while {[llength $centres] < $count} {
        set pick [lsearch -exact $nearest [tcl::mathfunc::max {*}$nearest]]
        set centre [spare_snap $segments [lindex $xs $pick] [lindex $ys $pick] $length $rows]
        lappend centres $centre
        set nearest [lmap x $xs y $ys far $nearest {
            tcl::mathfunc::min $far [spare_distance $x $y {*}$centre]
        }]
    }

    set best_radius [tcl::mathfunc::max {*}$nearest]
    set best $centres
    for {set round 0} {$round < 30} {incr round} {
        set members [lrepeat $count {}]
        set radius 0
        foreach x $xs y $ys {
            set closest -1
            set distance 0
            set index 0
            foreach centre $centres {
                lassign $centre centre_x centre_y
                set here [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$closest < 0 || $here < $distance} {
                    set closest $index
                    set distance $here
                }
                incr index
            }
            lset members $closest end+1 [list $x $y]
            set radius [expr {max($radius, $distance)}]
        }
        if {$radius < $best_radius} {
            set best_radius $radius
            set best $centres
        }
        set moved {}
        foreach group $members centre $centres {
            if {![llength $group]} {
                lappend moved $centre
                continue
            }
            set sums [lmap point $group {tcl::mathop::+ {*}$point}]
            set differences [lmap point $group {tcl::mathop::- {*}$point}]
            set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
            set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
            lappend moved [spare_snap $segments [expr {($sum + $difference) / 2}] \
                [expr {($sum - $difference) / 2}] $length $rows]
        }
        if {$moved eq $centres} {
            break
        }
        set centres $moved
    }
    return [list $best_radius $best]
}

# Cluster centres over the level's registers, the best of several starts.
# Returns {radius {x y} ...} in database units, the radius being the
# farthest register's distance from its nearest centre.
proc spare_centres {count length rows {starts 16}} {
    set block [ord::get_db_block]
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
    }
    set total [llength $xs]
    if {$total < $count} {
        utl::error FLW 80 "Spares: $total registers for $count clusters."
    }
    set segments [spare_segments $length $rows]

    set best {}
    for {set start 0} {$start < $starts} {incr start} {
        set result [spare_rounds $xs $ys $count [expr {$start * $total / $starts}] $segments $length $rows]
        if {$best eq "" || [lindex $result 0] < [lindex $best 0]} {
            set best $result
        }
    }
    return $best
}

# Each spare flop's clock pin goes onto the branch of the clock gate behind
# a root gate (an mwd_clock_gate of the RTL, on clk) whose registers lie
# nearest, or of the root gate itself, so that the flops stand still while
# the level is idle and take a place in an existing leaf of the tree. On the
# free tree they and their branches drew clock power in every cycle, 0.21 mW
# of each partition's 0.98 mW idle in release 1.1. Under the root gate alone
# the partition's 13 flops stretched its tree, and its SRAMs came 5 ps short
# of their offset.
proc hang_spare_flops {flops} {
    set block [ord::get_db_block]
    set clock [[$block findBTerm clk] getNet]

    # registers on each gate's own branch, through buffers
    set gates {}
    set todo {}
    foreach iterm [$clock getITerms] {
        set gate [$iterm getInst]
        if {[[$gate getMaster] getName] eq $::spare_gate_cell && [string match *.u_cell [$gate getName]]} {
            lappend todo $gate
        }
    }
    while {[llength $todo]} {
        set todo [lassign $todo gate]
        set points {}
        set nets [list [[$gate findITerm GCLK] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {$master eq $::spare_gate_cell} {
                    lappend todo $inst
                } elseif {[string match sg13g2_buf_* $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                } elseif {[[$load getMTerm] getName] eq "CLK"} {
                    set box [$inst getBBox]
                    lappend points [list [$box xCenter] [$box yCenter]]
                }
            }
        }
        if {[llength $points]} {
            dict set gates $gate $points
        }
    }
    if {![dict size $gates]} {
        utl::error FLW 87 "Spares: no clock gate behind a root gate of clk with registers."
    }

    set counts {}
    foreach flop $flops {
        set box [$flop getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        set nearest ""
        dict for {gate points} $gates {
            foreach point $points {
                set distance [spare_distance $x $y {*}$point]
                if {$nearest eq "" || $distance < $best} {
                    set nearest $gate
                    set best $distance
                }
            }
        }
        [$flop findITerm CLK] connect [[$nearest findITerm GCLK] getNet]
        dict incr counts [$nearest getName]
    }
    utl::info FLW 88 "Spares: [llength $flops] flops behind [dict size $counts] clock gates of clk, none free."
}

# Inserts count clusters of the spare mix, each named
# spare_<cluster>_<kind>_<index> and tied by tie cells of its own. Every
# input is tied low, the flop's reset too, so that it holds 0 from power-up,
# and every output stays open. Call it after the last global placement,
# ahead of repair. The clusters are placed fixed on legal sites, so that the
# legalizer moves the logic out of their way rather than pulling a cluster
# apart.
proc place_spares {count} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set tie_master [$db findMaster $::spare_tie]
    foreach mterm [$tie_master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            set tie_output [$mterm getName]
        }
    }
    set orients {}
    foreach row [$block getRows] {
        dict set orients [[$row getBBox] yMin] [$row getOrient]
    }

    # one cluster's cells and ties as names and masters
    set members {}
    set loads 0
    foreach {kind cell number} $::spare_mix {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            utl::error FLW 81 "Spares: no cell $cell in the libraries."
        }
        for {set index 0} {$index < $number} {incr index} {
            lappend members [list ${kind}_$index $master]
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "CLK"} {
                    incr loads
                }
            }
        }
    }
    for {set index 0} {$index * $::spare_tie_fanout < $loads} {incr index} {
        lappend members [list tie_$index $tie_master]
    }

    # The cluster stands in four rows, widest cells first into the shortest,
    # so that it also fits the channels between macros.
    set arrangement [lrepeat $::spare_rows {}]
    set lengths [lrepeat $::spare_rows 0]
    foreach member [lsort -decreasing -integer -index 2 [lmap member $members {
        list {*}$member [[lindex $member 1] getWidth]
    }]] {
        set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
        lset arrangement $shortest end+1 [lrange $member 0 1]
        lset lengths $shortest [expr {[lindex $lengths $shortest] + [lindex $member 2]}]
    }
    set length [tcl::mathfunc::max {*}$lengths]

    lassign [spare_centres $count $length $::spare_rows] radius centres
    set segments [spare_segments $length $::spare_rows]
    set made 0
    set cluster 0
    set flops {}
    foreach centre $centres {
        # Two centres can snap to the same spot, so each cluster takes the
        # free spot nearest its centre and then closes it to the others.
        lassign [spare_snap $segments {*}$centre $length $::spare_rows] centre_x centre_y
        set y [expr {$centre_y - $::spare_rows * $height / 2}]
        set left [expr {$centre_x - $length / 2}]
        set open {}
        foreach segment $segments {
            lassign $segment x_min x_max y_low
            if {abs($y_low - $y) >= $::spare_rows * $height || $x_max <= $left - $length || $x_min >= $left + $length} {
                lappend open $segment
                continue
            }
            if {$left - $length >= $x_min} {
                lappend open [list $x_min [expr {$left - $length}] $y_low]
            }
            if {$left + $length <= $x_max} {
                lappend open [list [expr {$left + $length}] $x_max $y_low]
            }
        }
        set segments $open
        set cells {}
        foreach row $arrangement {
            set x [expr {$centre_x - $length / 2}]
            foreach member $row {
                lassign $member name master
                set inst [odb::dbInst_create $block $master spare_${cluster}_$name]
                $inst setOrient [dict get $orients $y]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                dict set cells $name $inst
                incr x [$master getWidth]
            }
            incr y $height
        }

        # inputs on the ties in the mix's order, eight to a tie
        set load 0
        set tie_nets {}
        dict for {name inst} $cells {
            if {[string match tie_* $name]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend flops $inst
                    continue
                }
                set tie_index [expr {$load / $::spare_tie_fanout}]
                set net [$block findNet spare_${cluster}_low_$tie_index]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block spare_${cluster}_low_$tie_index]
                    [[dict get $cells tie_$tie_index] findITerm $tie_output] connect $net
                    lappend tie_nets $net
                }
                $iterm connect $net
                incr load
            }
        }

        # The flop stays free of dont_touch, since the tree builder must
        # connect its clock pin to a leaf of the tree.
        dict for {name inst} $cells {
            if {![string match flop_* $name]} {
                $inst setDoNotTouch 1
            }
        }
        foreach net $tie_nets {
            $net setDoNotTouch 1
        }
        incr made [dict size $cells]
        incr cluster
    }
    hang_spare_flops $flops
    global_connect
    utl::info FLW 82 "Spares: $cluster clusters, $made cells, every register within\
        [format %.1f [expr {double($radius) / $dbu}]] um of a cluster centre."
}

# Whether a clock net lies behind a root clock gate, through buffers and
# leaf gates.
proc behind_root_gate {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [iterm_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $::spare_gate_cell} {
            if {[string match *.u_cell [$inst getName]]} {
                return 1
            }
            set input [$inst findITerm CLK]
        } else {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Fails unless every cluster still holds the whole mix with its inputs tied,
# its outputs open and its gates, ties and tie nets kept from the optimizer.
# Without a count it checks the clusters that it finds.
proc check_spares {{count ""}} {
    set block [ord::get_db_block]
    set faults {}
    set found 0
    set ties 0
    if {$count eq ""} {
        set count 0
        foreach inst [$block getInsts] {
            if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
                set count [expr {max($count, $cluster + 1)}]
            }
        }
        if {!$count} {
            utl::error FLW 86 "Spares: no spare cells in [$block getName]."
        }
    }
    for {set cluster 0} {$cluster < $count} {incr cluster} {
        foreach {kind cell number} $::spare_mix {
            for {set index 0} {$index < $number} {incr index} {
                set name spare_${cluster}_${kind}_$index
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    lappend faults "$name is missing"
                    continue
                }
                incr found
                if {[[$inst getMaster] getName] ne $cell} {
                    lappend faults "$name is [[$inst getMaster] getName], not $cell"
                }
                if {$kind ne "flop" && ![$inst isDoNotTouch]} {
                    lappend faults "$name is not dont_touch"
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    set pin [[$iterm getMTerm] getName]
                    set net [$iterm getNet]
                    if {[$iterm isOutputSignal]} {
                        if {$net ne "NULL" && [load_count $net] > 0} {
                            lappend faults "$name/$pin drives [$net getName]"
                        }
                        continue
                    }
                    if {$pin eq "CLK"} {
                        if {$net eq "NULL" || [clock_port $iterm] ne "clk" || ![behind_root_gate $net]} {
                            lappend faults "$name/$pin is not behind a root clock gate of clk"
                        }
                        continue
                    }
                    set driver [expr {$net eq "NULL" ? "" : [iterm_driver $net]}]
                    if {$driver eq "" || ![string match spare_${cluster}_tie_* [[$driver getInst] getName]]} {
                        lappend faults "$name/$pin is not tied in its cluster"
                    } elseif {![$net isDoNotTouch] || ![[$driver getInst] isDoNotTouch]} {
                        lappend faults "$name/$pin: tie or tie net [$net getName] is not dont_touch"
                    }
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[string match spare_*_tie_* [$inst getName]]} {
            incr ties
        }
    }
    if {[llength $faults]} {
        utl::error FLW 83 "Spares: [llength $faults] faults: [join [lrange $faults 0 4] {; }]"
    }
    utl::info FLW 84 "Spares: $count clusters intact, $found cells and $ties ties."
}
