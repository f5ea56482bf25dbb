# Liberty of the cells, the SRAM and any hardened block, for one corner
# (CORNER, slow by default) or several at once (CORNERS, for repair)

proc read_libraries {platform sram {block_views {}}} {
    set files {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m40C}
    set sram_files {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m55C}
    set corners slow
    if {[info exists ::env(CORNERS)]} {
        set corners $::env(CORNERS)
        define_corners {*}$corners
    } elseif {[info exists ::env(CORNER)]} {
        set corners $::env(CORNER)
    }
    foreach corner $corners {
        set options {}
        if {[llength $corners] > 1} {
            set options [list -corner $corner]
        }
        read_liberty {*}$options $platform/lib/sg13g2_stdcell_${corner}_[dict get $files $corner].lib
        read_liberty {*}$options [sram_liberty $platform/lib/${sram}_${corner}_[dict get $sram_files $corner].lib]
        if {$block_views ne ""} {
            read_liberty {*}$options $block_views/mwd_partition_$corner.lib
        }
    }
    return [lindex $corners 0]
}

# The SRAM's Liberty writes A_DOUT's max_capacitance as "6.4e-14", a figure in
# farads, while its capacitive_load_unit is 1 pF, so the timer reads a limit of
# 6.4e-14 pF and flags every data output. A run-time copy carries the value in
# the library's unit (0.064 pF).
proc sram_liberty {path} {
    set in [open $path]
    set text [read $in]
    close $in
    set count 0
    while {[regexp -indices {max_capacitance\s*:\s*"([^"]*)"} $text whole number]} {
        set farads [string range $text {*}$number]
        if {![string is double -strict $farads] || $farads <= 0 || $farads >= 1e-9} {
            error "[file tail $path]: max_capacitance \"$farads\" is not a figure in farads"
        }
        set text [string replace $text {*}$whole "max_capacitance : [expr {$farads * 1e12}]"]
        incr count
    }

    # scripts outside the flow keep theirs in the temporary folder
    if {[info exists ::env(RESULTS_DIR)]} {
        set folder [file join $::env(RESULTS_DIR) liberty]
    } elseif {[info exists ::env(TMPDIR)]} {
        set folder [file join $::env(TMPDIR) ketch-mwd-liberty]
    } else {
        set folder /tmp/ketch-mwd-liberty
    }
    file mkdir $folder
    set copy [file join $folder [file tail $path]]
    set out [open $copy.[pid] w]
    puts -nonewline $out $text
    close $out
    file rename -force $copy.[pid] $copy
    utl::info FLW 40 "[file tail $path]: $count max_capacitance value(s) in pF"
    return $copy
}
