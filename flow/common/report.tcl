# Stage reports shared by both levels and both modes

proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    switch -regexp -- $name {
        {^sg13g2_sdf}               { return scan_flop }
        {^sg13g2_df}                { return flop }
        {^sg13g2_(slgcp|lgcp)}      { return clock_gate }
        {^sg13g2_(buf|dlygate)}     { return buffer }
        {^sg13g2_inv}               { return inverter }
        {^sg13g2_tie}               { return tie }
        {^sg13g2_(fill|decap)}      { return fill }
        default                     { return logic }
    }
}

# Cell counts and areas by kind, and the utilization of the rows that the
# macros and their halos leave.
proc cell_summary {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts {}
    set areas {}
    foreach kind {logic buffer inverter flop scan_flop clock_gate tie macro} {
        dict set counts $kind 0
        dict set areas $kind 0.0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [cell_kind $master]
        if {$kind eq "fill"} {
            continue
        }
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind]
            + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    set cells 0
    set cell_area 0.0
    dict for {kind count} $counts {
        if {$kind ne "macro"} {
            incr cells $count
            set cell_area [expr {$cell_area + [dict get $areas $kind]}]
        }
    }
    set die [$block getDieArea]
    dict set summary die_um [format "%.2f x %.2f" \
        [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    dict set summary cells $cells
    dict set summary cell_area_um2 [format %.0f $cell_area]
    dict set summary row_area_um2 [format %.0f $rows]
    dict set summary utilization_pct [format %.1f [expr {100.0 * $cell_area / $rows}]]
    dict for {kind count} $counts {
        dict set summary cells_$kind $count
        dict set summary area_${kind}_um2 [format %.0f [dict get $areas $kind]]
    }
    return $summary
}

# The worst endpoints over all path groups: {slack_ns start end}.
proc worst_ends {delay count} {
    set ends {}
    foreach end [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $count] {
        lappend ends [list [expr {[$end slack] * 1e9}] \
            [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
    }
    lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]
}

# Worst arrival after the clock edge at each input bus of every hardened
# block: {instance bus arrival_ns pin}, for the blocks' input budgets.
proc block_input_arrivals {} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] eq $::sram} {
            continue
        }
        set worst {}
        foreach pin [get_pins "[$inst getName]/*"] {
            if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
                continue
            }
            set name [get_full_name $pin]
            set bus [regsub {\[\d+\]$} [lindex [split $name /] end] {}]
            foreach edge {rise fall} {
                set arrival [get_property $pin arrival_max_$edge]
                if {$arrival eq "" || abs($arrival) > 1e6} {
                    continue
                }
                if {![dict exists $worst $bus] || $arrival > [lindex [dict get $worst $bus] 0]} {
                    dict set worst $bus [list $arrival $name]
                }
            }
        }
        dict for {bus found} $worst {
            lappend rows [list [$inst getName] $bus {*}$found]
        }
    }
    return $rows
}

# Timing, paths and cell counts of one stage in one mode, under RESULTS_DIR.
proc report_stage {stage mode} {
    global results
    set prefix $results/$stage/$mode
    if {$stage eq "final"} {
        set prefix ${prefix}_$::corner
    }

    # the final stage is timed on its extracted wires
    if {$stage ne "final"} {
        estimate_parasitics -placement
    }

    set summary [cell_summary]
    dict set summary stage $stage
    dict set summary mode $mode
    dict set summary setup_wns_ns [format %.3f [expr {min(0.0, [worst_slack -max])}]]
    dict set summary setup_tns_ns [format %.3f [total_negative_slack -max]]
    dict set summary hold_wns_ns [format %.3f [expr {min(0.0, [worst_slack -min])}]]
    dict set summary hold_tns_ns [format %.3f [total_negative_slack -min]]
    dict set summary setup_worst_ns [format %.3f [worst_slack -max]]
    dict set summary hold_worst_ns [format %.3f [worst_slack -min]]

    set out [open $prefix.summary w]
    dict for {key value} $summary {
        puts $out "$key $value"
    }
    close $out

    set out [open $prefix.worst.rpt w]
    foreach delay {max min} {
        puts $out "[dict get {max setup min hold} $delay]: slack (ns), start, end"
        foreach end [worst_ends $delay 20] {
            puts $out [format "  %8.3f  %s  %s" {*}$end]
        }
    }
    close $out
    report_checks -path_delay max -sort_by_slack -group_path_count 10 \
        -fields {slew capacitance fanout} -digits 3 > $prefix.setup.rpt
    report_checks -path_delay min -sort_by_slack -group_path_count 10 \
        -fields {slew capacitance fanout} -digits 3 > $prefix.hold.rpt
    check_setup -verbose > $prefix.check.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
    report_cell_usage -verbose > $prefix.cells.rpt

    set arrivals [block_input_arrivals]
    if {[llength $arrivals]} {
        set out [open $prefix.inputs.rpt w]
        puts $out "block inputs: instance, bus, worst arrival (ns), pin"
        foreach row [lsort -index 0 [lsort -real -decreasing -index 2 $arrivals]] {
            puts $out [format "  %-10s %-16s %7.3f  %s" {*}$row]
        }
        close $out
    }

    utl::info FLW 20 "$stage $mode: setup WNS [dict get $summary setup_wns_ns] ns,\
        TNS [dict get $summary setup_tns_ns] ns, hold WNS [dict get $summary hold_wns_ns] ns,\
        utilization [dict get $summary utilization_pct]%, [dict get $summary cells] cells."
}
