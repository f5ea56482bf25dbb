# Row utilization of a routed level, and the channels between the partitions at the top

set design $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set channel_limit 40.0
set failures {}
set lines {}

set inputs [list $::env(DEF)]
foreach name {SUMMARY BLOCK_LEF} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        lappend inputs $::env($name)
    }
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "utilization: FAIL, $file is missing"
        exit 1
    }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
    read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    expr {double($value) / $::dbu}
}

# Every standard cell counts, ties and antenna diodes included. Fill,
# decap and tap cells are left out, as are the SRAMs and partitions, whose
# areas are already cut from the rows.
set cell_area 0.0
set counted 0
set left_out 0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        if {$name eq "mwd_partition"} {
            lappend partitions $inst
        }
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match sg13g2_fill* $name]
              || [string match sg13g2_decap* $name]} {
        incr left_out
    } else {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr counted
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
if {$counted == 0 || $row_area == 0.0} {
    lappend failures "no standard cell or no row in the DEF"
    set utilization 0.0
} else {
    set utilization [expr {100.0 * $cell_area / $row_area}]
}
lappend lines [format "die %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
lappend lines [format "cells %d, %.0f um2, over %.0f um2 of rows: utilization %.2f%% (%d fill cells left out)" \
    $counted $cell_area $row_area $utilization $left_out]

# the flow's own figure from the same database
if {[info exists ::env(SUMMARY)] && $::env(SUMMARY) ne ""} {
    set flow_figure ""
    foreach line [split [read [open $::env(SUMMARY)]] "\n"] {
        regexp {^utilization_pct\s+([0-9.]+)$} $line -> flow_figure
    }
    if {$flow_figure eq ""} {
        lappend failures "no utilization_pct in $::env(SUMMARY)"
    } else {
        lappend lines [format "flow summary: utilization %.1f%%, %+.2f points from this count" \
            $flow_figure [expr {$flow_figure - $utilization}]]
        # The summary rounds to a tenth, so a larger gap means another database.
        if {abs($flow_figure - $utilization) > 0.1} {
            lappend failures "the flow summary's utilization differs, so it was not written from this DEF"
        }
    }
}

# channels between neighbouring partitions along the row, and the margins
# to the die edge
if {$design eq "ketch_mwd"} {
    if {[llength $partitions] != 4} {
        lappend failures "[llength $partitions] partition instances, not 4"
    }
    set keyed [lmap inst $partitions {list [[$inst getBBox] xMin] $inst}]
    set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set previous ""
    foreach inst $ordered {
        set box [$inst getBBox]
        lappend lines [format "%-8s %8.2f %8.2f %8.2f %8.2f um" [$inst getName] \
            [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        if {$previous ne ""} {
            set last [$previous getBBox]
            set gap [um [expr {[$box xMin] - [$last xMax]}]]
            set overlap [um [expr {min([$box yMax], [$last yMax]) - max([$box yMin], [$last yMin])}]]
            set verdict PASS
            if {$gap > $channel_limit + 0.005 || $gap < 0.0 || $overlap <= 0.0} {
                set verdict FAIL
                lappend failures [format "channel %s to %s is %.2f um (limit %.0f um)" \
                    [$previous getName] [$inst getName] $gap $channel_limit]
            }
            lappend lines [format "channel %s to %s: %.2f um, facing along %.2f um, %s" \
                [$previous getName] [$inst getName] $gap $overlap $verdict]
        }
        set previous $inst
    }
    if {[llength $ordered]} {
        set first [[lindex $ordered 0] getBBox]
        set last [[lindex $ordered end] getBBox]
        set bottom [tcl::mathfunc::min {*}[lmap inst $ordered {[$inst getBBox] yMin}]]
        set top [tcl::mathfunc::max {*}[lmap inst $ordered {[$inst getBBox] yMax}]]
        lappend lines [format "to the die edge: west %.2f, south %.2f, east %.2f, north %.2f um" \
            [um [expr {[$first xMin] - [$die xMin]}]] [um [expr {$bottom - [$die yMin]}]] \
            [um [expr {[$die xMax] - [$last xMax]}]] [um [expr {[$die yMax] - $top}]]]
    }
}

set out [open $::env(REPORT) w]
puts $out "$design: [file tail $::env(DEF)]"
foreach line $lines {
    puts $out $line
}
foreach failure $failures {
    puts $out "FAIL $failure"
}
if {[llength $failures]} {
    puts $out "utilization: $design FAILED"
} else {
    puts $out "utilization: $design passed"
}
close $out
puts [read [open $::env(REPORT)]]
exit [expr {[llength $failures] > 0}]
