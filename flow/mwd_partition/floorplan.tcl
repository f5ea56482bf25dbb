# mwd_partition: die, bank SRAMs, pins, scan swap and power grid

source flow/mwd_partition/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_verilog $results/synth/$design.v
link_design $design
read_sdc constraints/mwd_partition.func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# die
# The outline was fixed at RTL freeze, when the standard cells, counted with
# their scan twins, filled 52% of the rows left beside the SRAMs and their
# halos. Synthesis at another port budget gives another cell area, so we keep
# the outline and report the fill.
set width 690.0
set height 1440.18
set halo 10.0
set margin_x 4.8
set margin_y 3.78
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set macro [$db findMaster $sram]
set macro_width [expr {double([$macro getHeight]) / $dbu}]
set macro_height [expr {double([$macro getWidth]) / $dbu}]
set blocked [expr {2 * ($macro_width + $halo) * ($macro_height + $halo)}]
set rows [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y) - $blocked}]
utl::info FLW 10 [format "Cell area %.0f um2 with scan fills %.1f%% of the rows beside the SRAMs, die %.2f x %.2f um." \
    $cell_area [expr {100.0 * $cell_area / $rows}] $width $height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
block_settings

# bank SRAMs
# Bank 0 stands on the west edge in R90 and bank 1 on the east edge in R270,
# so that both rows of pins face the bank logic between them.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend banks [$inst getName]
    }
}
set banks [lsort $banks]
place_macro -macro_name [lindex $banks 0] -orientation R90 \
    -location [list $core_left $core_bottom]
place_macro -macro_name [lindex $banks 1] -orientation R270 \
    -location [list [expr {$core_right - $macro_width}] $core_bottom]
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins from the pin file, all on the north edge
source flow/common/pins.tcl
place_pins_from_file constraints/$design.pins

scan_swap
share_ties

source flow/mwd_partition/pdn.tcl

file mkdir $results/floorplan
write_db $results/floorplan/$design.odb
