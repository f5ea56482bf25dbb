# Tie cells shared by neighbouring macro pins

# Gives each run of up to `most` tied inputs of a macro, lying within `span`
# um along its pin edge, one tie cell of its own, and keeps that net whole.
# The repair would otherwise give every tied SRAM pin its own tie (207 per
# SRAM, for the BIST, mask and delay pins), and the kit's fanout limit is 8.
proc share_ties {{most 8} {span 50.0}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($span * $dbu)}]
    set old_ties {}
    set made 0
    set pins 0

    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }

        # tied inputs by tie kind, with their places
        set tied {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} {
                continue
            }
            set driver [iterm_driver $net]
            if {$driver eq ""} {
                continue
            }
            set master [[$driver getInst] getMaster]
            if {![regexp {^sg13g2_tie(lo|hi)$} [$master getName]]} {
                continue
            }
            set box [$iterm getBBox]
            dict lappend tied [$master getName] [list [$box xCenter] [$box yCenter] $iterm]
            dict set old_ties [[$driver getInst] getName] 1
        }

        dict for {kind list} $tied {
            set master [$db findMaster $kind]
            set output [dict get {sg13g2_tielo L_LO sg13g2_tiehi L_HI} $kind]

            # along the pin edge, which runs in x or in y
            set xs [lsort -integer [lmap item $list {lindex $item 0}]]
            set ys [lsort -integer [lmap item $list {lindex $item 1}]]
            set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
            set list [lsort -integer -index $axis $list]

            # runs of neighbours, one tie each
            set run {}
            foreach item [concat $list [list {}]] {
                set full [expr {[llength $run] == $most}]
                set far [expr {$item ne "" && [llength $run]
                    && [lindex $item $axis] - [lindex $run 0 $axis] > $reach}]
                if {[llength $run] && ($item eq "" || $full || $far)} {
                    set name tie_shared_[incr made]
                    set tie [odb::dbInst_create $block $master $name]
                    set net [odb::dbNet_create $block ${name}_low]
                    [$tie findITerm $output] connect $net
                    set sum_x 0
                    set sum_y 0
                    foreach member $run {
                        lassign $member x y iterm
                        $iterm disconnect
                        $iterm connect $net
                        incr sum_x $x
                        incr sum_y $y
                        incr pins
                    }
                    $tie setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
                    $tie setPlacementStatus PLACED
                    $net setDoNotTouch 1
                    set run {}
                }
                if {$item ne ""} {
                    lappend run $item
                }
            }
        }
    }

    # synthesis ties left without loads
    foreach name [dict keys $old_ties] {
        set inst [$block findInst $name]
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || $net eq "" || [load_count $net] == 0} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL" && $net ne ""} {
                odb::dbNet_destroy $net
            }
        }
    }

    utl::info FLW 41 "Shared ties: $pins macro pins on $made tie cells."
}

# One tie cell for each constant output port
# Synthesis ties every constant output to one net, which joins the ports to
# each other in the netlist. Each port gets a tie and a net of its own name.
proc tie_each_port {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set made 0
    foreach net [$block getNets] {
        set ports [$net getBTerms]
        if {[llength $ports] < 2} {
            continue
        }
        set driver [iterm_driver $net]
        if {$driver eq ""} {
            continue
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^sg13g2_tie(lo|hi)$} [$master getName]]} {
            continue
        }
        set output [[$driver getMTerm] getName]
        foreach bterm $ports {
            set tie [odb::dbInst_create $block $master tie_port_[incr made]]
            $bterm disconnect
            set own [$block findNet [$bterm getName]]
            if {$own eq "NULL"} {
                set own [odb::dbNet_create $block [$bterm getName]]
            }
            [$tie findITerm $output] connect $own
            $bterm connect $own
        }
        remove_dead_drivers $net
    }
    utl::info FLW 31 "Gave $made constant output ports a tie cell each."
}
