# Settings that every stage of both levels reads after the libraries

# cells that placement and repair must not add
set_dont_use {
    sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_lgcp_1
    sg13g2_fill* sg13g2_decap* sg13g2_dfrbp_2 sg13g2_sdfbbp_1
}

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
    read_sdc constraints/$::design.$mode.sdc
}
