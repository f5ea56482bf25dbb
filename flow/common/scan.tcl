# Scan insertion by odb: flop swap after the floorplan, stitching after placement

# plain flop -> scan twin with the same drive
proc scan_twin {master} {
    if {[regexp {^sg13g2_(dfrbpq?_[12])$} $master -> kind]} {
        return sg13g2_s$kind
    }
    return ""
}

proc iterm_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Removes tie cells and buffers left driving nothing, back along their inputs.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && $net ne "" && [load_count $net] == 0} {
        set driver [iterm_driver $net]
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(tielo|tiehi|buf_\d+|inv_\d+)$} $master]} {
            return
        }
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Swaps every flop for its scan twin with SCE on scan_en, and opens the test
# enable of clock gates that synthesis tied off.
proc scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_en [$block findNet scan_en]
    set swapped 0
    set gates 0

    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $scan_en
        incr swapped
    }

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        set test [$inst findITerm SCE]
        set tied [$test getNet]
        if {$tied eq $scan_en} {
            continue
        }
        $test disconnect
        $test connect $scan_en
        if {$tied ne "NULL"} {
            remove_dead_drivers $tied
        }
        incr gates
    }

    utl::info FLW 1 "Scan swap: $swapped flops, $gates clock gates opened to scan_en."
    return $swapped
}

# The clock port behind a clock pin, through clock gates, buffers and inverters.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [iterm_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The input port that drives a net, through buffers, or "".
proc port_behind {net} {
    while {$net ne "NULL" && $net ne ""} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [iterm_driver $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc scan_output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Orders cells along a serpentine of horizontal bands, so that neighbours in
# a chain are neighbours on the die.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

# A reset synchronizer's first stage, the flop whose D comes from one of the
# asynchronous reset ports, must be followed in its chain by the second
# stage, so that it still feeds only that flop.
proc keep_synchronizers {order resets} {
    set moved $order
    foreach inst $order {
        if {[port_behind [[$inst findITerm D] getNet]] ni $resets} {
            continue
        }
        set next ""
        set q [[$inst findITerm Q] getNet]
        if {$q ne "NULL"} {
            foreach iterm [$q getITerms] {
                if {[[$iterm getMTerm] getName] eq "D" && [scan_twin_of [$iterm getInst]]} {
                    set next [$iterm getInst]
                }
            }
        }
        if {$next eq ""} {
            utl::error FLW 4 "Synchronizer stage [$inst getName] drives no second stage."
        }
        set moved [lsearch -all -inline -not -exact $moved $inst]
        set at [lsearch -exact $moved $next]
        set moved [linsert $moved $at $inst]
    }
    return $moved
}

proc scan_twin_of {inst} {
    regexp {^sg13g2_sdfrbpq?_[12]$} [[$inst getMaster] getName]
}

# Stitches the scan flops of each clock port into chains by location:
# chains is a list of {clock_port {scan bit ...}}, resets the asynchronous
# reset ports whose synchronizers must stay in order.
proc scan_stitch {chains resets} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [$db findMaster sg13g2_buf_2]
    # chain order, one line a chain: its scan bit, then its cells from scan_in
    set order_file [open [file join $::results scan_chains.txt] w]
    puts $order_file "# scan chains of [$block getName] as stitched: bit, then cells from scan_in to scan_out"

    set domains {}
    foreach inst [$block getInsts] {
        if {![scan_twin_of $inst]} {
            continue
        }
        dict lappend domains [clock_port [$inst findITerm CLK]] $inst
    }
    foreach port [dict keys $domains] {
        if {![dict exists $chains $port]} {
            utl::error FLW 2 "[llength [dict get $domains $port]] scan flops on clock '$port' have no chain."
        }
    }

    dict for {port bits} $chains {
        set flops [serpentine [dict get $domains $port] [expr {40 * $dbu}]]
        set flops [keep_synchronizers $flops $resets]
        set total [llength $flops]
        set count [llength $bits]

        # equal lengths, but no chain ends on a synchronizer's first stage
        set ends {}
        for {set chain 1} {$chain <= $count} {incr chain} {
            set last [expr {$chain * $total / $count - 1}]
            if {[port_behind [[[lindex $flops $last] findITerm D] getNet]] in $resets} {
                incr last
            }
            lappend ends $last
        }

        set first 0
        for {set chain 0} {$chain < $count} {incr chain} {
            set bit [lindex $bits $chain]
            set last [lindex $ends $chain]

            set scan_in [$block findBTerm "scan_in\[$bit\]"]
            set previous [$scan_in getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_in_$bit"]
                $scan_in connect $previous
            }
            set names {}
            foreach inst [lrange $flops $first $last] {
                lappend names [$inst getName]
                set scd [$inst findITerm SCD]
                $scd disconnect
                $scd connect $previous
                set previous [scan_output_net $inst]
            }

            set scan_out [$block findBTerm "scan_out\[$bit\]"]
            set tied [$scan_out getNet]
            if {$tied ne "NULL"} {
                $scan_out disconnect
                remove_dead_drivers $tied
            }
            set out [odb::dbNet_create $block "scan_out_$bit"]
            $scan_out connect $out
            set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$bit"]
            [$driver findITerm A] connect $previous
            [$driver findITerm X] connect $out
            puts $order_file "$bit [join $names]"
            utl::info FLW 3 "Scan chain $bit on $port: [expr {$last - $first + 1}] flops."
            set first [expr {$last + 1}]
        }
    }
    close $order_file
}
