# ketch_mwd: die, partitions, line-buffer SRAMs, pins, scan swap and power grid

source flow/ketch_mwd/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_lef $views/mwd_partition.lef
read_verilog $results/synth/$design.v
link_design $design
read_sdc constraints/ketch_mwd.func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# die, with room for the supply ring between core and die edge
# The height stacks the south margin, the partitions, the spine and the line
# buffer, and the width keeps the outline near 1.25:1.
set partition [$db findMaster mwd_partition]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set sram_master [$db findMaster $sram]
set sram_width [expr {double([$sram_master getHeight]) / $dbu}]
set sram_height [expr {double([$sram_master getWidth]) / $dbu}]
set halo 10.0
set spine 120.0
set south_margin 60.0
set width 3060.0
set margin_x 20.16
set margin_y 22.68
set needed [expr {$south_margin + $partition_height + 2 * $halo + $spine + $sram_height + $margin_y}]
set height [expr {ceil($needed / 3.78) * 3.78}]
utl::info FLW 11 [format "Die %.2f x %.2f um (%.3f:1) for partitions %.2f um tall." \
    $width $height [expr {$width / $height}] $partition_height]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
block_settings

proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

# partitions in a row along the south edge
# They stand 60 um from the south and west edges with 40 um channels between
# them, which leaves the east end to the top's own logic, and the spine runs
# east to west right above them.
set channel 40.0
set x [snap $south_margin 0.48]
set y [snap $south_margin 0.42]
foreach name [instances_of mwd_partition] {
    place_macro -macro_name $name -orientation R0 -location [list $x $y]
    set x [snap [expr {$x + $partition_width + $channel}] 0.48]
}

# line buffer: four facing SRAM pairs under the north edge
# In each pair the even SRAM stands in R90 and the odd one in R270, so that
# their pins face the channel between them where the column partials sit.
# Pixel input and digest keep the west end, and verify, merge, control
# registers and record output the east end.
set pair_channel 70.0
set pair_gap 50.0
set x [expr {$core_left + 300.0}]
set y [expr {$core_bottom + floor(($core_top - $sram_height - $core_bottom) / 3.78) * 3.78}]
foreach {even odd} [instances_of $sram] {
    place_macro -macro_name $even -orientation R90 -location [list [snap $x 0.48] $y]
    set x [expr {$x + $sram_width + $pair_channel}]
    place_macro -macro_name $odd -orientation R270 -location [list [snap $x 0.48] $y]
    set x [expr {$x + $sram_width + $pair_gap}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins from the pin file: pixel stream, clock, reset and scan west, records,
# control port, its clock and reset east, memory reads north
source flow/common/pins.tcl
place_pins_from_file constraints/$design.pins

scan_swap
share_ties

# crossbar lane registers in the middle of the spine
# Every lane bit goes to all four partitions, so the lane registers are held
# to a region midway between the outermost lane pins. Left free, they follow
# the window hash to the west end, and the far partition's lanes miss its
# input budget. The region is made after the scan swap, which replaces the
# registers.
set lane_pins {}
set spine_bottom 0
set spine_top $core_top
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "mwd_partition"} {
        set spine_bottom [expr {max($spine_bottom, double([$box yMax]) / $dbu + $halo)}]
        foreach iterm [$inst getITerms] {
            if {[string match lane* [[$iterm getMTerm] getName]]} {
                lappend lane_pins [expr {double([[$iterm getBBox] xCenter]) / $dbu}]
            }
        }
    } elseif {$master eq $sram} {
        set spine_top [expr {min($spine_top, double([$box yMin]) / $dbu - $halo)}]
    }
}
set lane_middle [expr {([tcl::mathfunc::min {*}$lane_pins] + [tcl::mathfunc::max {*}$lane_pins]) / 2}]
set lane_half_width 230.0
set lanes [odb::dbRegion_create $block lanes]
odb::dbBox_create $lanes \
    [expr {round(($lane_middle - $lane_half_width) * $dbu)}] [expr {round($spine_bottom * $dbu)}] \
    [expr {round(($lane_middle + $lane_half_width) * $dbu)}] [expr {round($spine_top * $dbu)}]
set lane_registers 0
foreach inst [$block getInsts] {
    if {[regexp {^u_crossbar\.(lane|raster_y|close_rows|join_gap)} [$inst getName]]} {
        $lanes addInst $inst
        incr lane_registers
    }
}
utl::info FLW 12 [format "Lane region %.0f to %.0f um by %.0f to %.0f um, %d registers." \
    [expr {$lane_middle - $lane_half_width}] [expr {$lane_middle + $lane_half_width}] \
    $spine_bottom $spine_top $lane_registers]

source flow/ketch_mwd/pdn.tcl

file mkdir $results/floorplan
write_db $results/floorplan/$design.odb
