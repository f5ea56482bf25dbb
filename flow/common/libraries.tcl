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
        read_liberty {*}$options $platform/lib/${sram}_${corner}_[dict get $sram_files $corner].lib
        if {$block_views ne ""} {
            read_liberty {*}$options $block_views/mwd_partition_$corner.lib
        }
    }
    return [lindex $corners 0]
}
