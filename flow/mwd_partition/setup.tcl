# mwd_partition: libraries and block-wide settings, read by every stage

set design mwd_partition
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

source flow/common/scan.tcl
source flow/common/report.tcl
source flow/common/power.tcl
source flow/common/ties.tcl

# one corner a session, or slow and fast together for repair
source flow/common/libraries.tcl
set corner [read_libraries $platform $sram]

# cells that placement and repair must not add
set_dont_use {
    sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_lgcp_1
    sg13g2_fill* sg13g2_decap* sg13g2_dfrbp_2 sg13g2_sdfbbp_1
}

# signal routing stays below the supply pins on TopMetal1
set signal_layers Metal2-Metal5
set route_top_layer Metal5

proc block_settings {} {
    global platform signal_layers
    set_routing_layers -signal $signal_layers
    source $platform/setRC.tcl
    # the layout tool's own settings, where it has any
    if {[info exists ::env(LAYOUT_HOOKS)]} {
        source $::env(LAYOUT_HOOKS)
    }
}

proc load_stage {db mode} {
    read_db $db
    block_settings
    read_sdc constraints/mwd_partition.$mode.sdc
}
