# ketch_mwd: libraries and block-wide settings, read by every stage

set design ketch_mwd
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set views $::env(BLOCK_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

source flow/common/scan.tcl
source flow/common/report.tcl
source flow/common/power.tcl
source flow/common/ties.tcl

# the partition by its own view
source flow/common/libraries.tcl
set corner [read_libraries $platform $sram $views]

# signal routing through TopMetal2, over the partitions on TopMetal2 alone
set signal_layers Metal2-TopMetal2
set route_top_layer TopMetal2

source flow/common/settings.tcl

# The ECO starts from the clock trim (flow/ketch_mwd/clock_trim.tcl), which
# brings the root gates, the line-buffer SRAMs and the port registers to
# their targets on the routed wires.
set eco_start trim

# setup margin of the ECO's repair rounds on the extracted wires
# The top must keep +0.6 ns at sign-off's slow corner, and our extraction
# reads register paths up to 0.1 ns slower than sign-off's, so 0.65 ns here
# holds the target without chasing the SRAM read paths that repair can't
# shorten.
set eco_setup_margin 0.65

# Release 1.4's worst hold at the fast corner was +0.094 ns. With leaf gates
# the repair's margin left the CSR's input ports at +0.084 ns in sign-off.
# Sign-off reads the input ports' hold about 0.01 ns lower than the flow,
# which counts from another reference register: a floor of 0.1 ns left
# pix_tdata at +0.089 ns. The ECO lifts every endpoint to 0.12 ns, and
# since its rounds load both corners at once, whose clock latencies the timer
# mixes, flow/ketch_mwd/hold_floor.tcl lifts them again on the fast corner
# alone (a floor of 0.12 ns in the rounds alone left pix_tdata at +0.089 ns
# too).
set hold_floor 0.12
source flow/ketch_mwd/antenna.tcl

# antenna diodes beside the partitions' inputs, and beside the gates that
# their outputs drive
# The router's check reads the gate and diffusion areas that the partition's
# abstract gives for its pins, and keeps these nets just under the limit.
# The diodes give them margin under the stricter antenna check. Each input
# net gets one just north of its pin, ahead of global routing.
proc before_global_route {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "mwd_partition"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
                continue
            }
            set box [$iterm getBBox]
            set cell [odb::dbInst_create $block $diode "partition_antenna_$count"]
            $cell setLocation [$box xCenter] [expr {[[$inst getBBox] yMax] + 12 * $dbu}]
            $cell setPlacementStatus PLACED
            # the reset tree's nets are dont_touch, and a diode changes no timing
            set kept [$net isDoNotTouch]
            $net setDoNotTouch 0
            [$cell findITerm A] connect $net
            $net setDoNotTouch $kept
            incr count
        }
    }
    place_partition_output_diodes
    global_connect
    detailed_placement
    utl::info FLW 30 "Placed $count antenna diodes beside partition inputs."
}

# one leaf clock gate for each enable, ahead of the tree
proc before_clock_tree {} {
    source flow/common/clock_gates.tcl
    merge_clock_gates
}

# clk_ctl, the root gates, the SRAMs and the partitions against clk once the
# tree is built; clk_ctl and the partitions again on the routed wires
proc after_clock_tree {} {
    source flow/ketch_mwd/clock_balance.tcl
    balance_clocks 1
}

proc before_eco_repair {} {
    source flow/ketch_mwd/clock_balance.tcl
    balance_clocks 0
}

# The end of the clock trim and of the hold floor, both changes on routed
# wires: the antenna repair with margin and the router again, fill and
# supplies, and the database.
proc finish_routed_change {db} {
    repair_antennas -ratio_margin 15
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::route_top_layer
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_antennas
    write_db $db
}

# diodes for the gates that the ECO's repairs put on partition outputs
proc before_eco_placement {} {
    place_partition_output_diodes
}
