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

# antenna diodes beside the partitions' inputs
# The partition's abstract carries no gate areas, so the router's antenna
# check can't see the gates behind these pins. Each input net gets a diode
# just north of its pin, ahead of global routing.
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
            [$cell findITerm A] connect $net
            incr count
        }
    }
    global_connect
    detailed_placement
    utl::info FLW 30 "Placed $count antenna diodes beside partition inputs."
}
