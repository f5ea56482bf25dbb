# mwd_partition: libraries and block-wide settings, read by every stage

set design mwd_partition
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

source flow/common/scan.tcl
source flow/common/report.tcl
source flow/common/power.tcl
source flow/common/ties.tcl

# one corner a session: the slow one unless CORNER names another
set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set conditions [dict get {
    slow {1p08V_125C 1p08V_125C} typ {1p20V_25C 1p20V_25C} fast {1p32V_m40C 1p32V_m55C}
} $corner]
read_liberty $platform/lib/sg13g2_stdcell_${corner}_[lindex $conditions 0].lib
read_liberty $platform/lib/${sram}_${corner}_[lindex $conditions 1].lib

# cells that placement and repair must not add
set_dont_use {
    sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_lgcp_1
    sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_dfrbp_2 sg13g2_sdfbbp_1
}

# signal routing stays below the supply pins on TopMetal1
set signal_layers Metal2-Metal5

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
