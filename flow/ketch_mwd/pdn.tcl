# ketch_mwd: supply ring and taps, TopMetal1/TopMetal2 mesh, partitions and SRAMs

# Puts a supply pin of the given length on the ring side along one edge, one
# for each net listed, spread evenly from west to east.
proc add_ring_taps {edge nets layer_name length} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set die [$block getDieArea]
    set half [expr {round($length * $dbu / 2)}]
    set count [llength $nets]
    set index 0
    foreach name $nets {
        set net [$block findNet $name]
        set side ""
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name
                    || [$box getWireShapeType] ne "RING" || [$box getDX] < [$box getDY]} {
                    continue
                }
                if {$side eq ""
                    || ($edge eq "north" && [$box yMax] > [$side yMax])
                    || ($edge eq "south" && [$box yMin] < [$side yMin])} {
                    set side $box
                }
            }
        }
        if {$side eq ""} {
            utl::error FLW 30 "No $layer_name ring side of $name along the $edge edge."
        }
        set x [expr {[$die xMin] + [$die dx] * (2 * $index + 1) / (2 * $count)}]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create $net $name]
            $bterm setIoType INOUT
            $bterm setSigType [$net getSigType]
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [expr {$x - $half}] [$side yMin] [expr {$x + $half}] [$side yMax]
        $pin setPlacementStatus FIRM
        incr index
    }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Metal5 over the line-buffer SRAMs' supply pins, as in the partition
mirror_macro_supply_pins $sram Metal5
define_pdn_grid -name line_buffer_straps -existing

# ring, rails and mesh
# TopMetal2 runs across the whole die, over the partitions too, and TopMetal1
# over the top's own area; the partitions block TopMetal1 with their own.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 5.0 -spacings 2.0 \
    -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 36.0 -offset 9.0 \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0 \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: the TopMetal2 straps land on their TopMetal1 supply pins
define_pdn_grid -name partitions -macro -cells mwd_partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# line-buffer SRAMs
define_pdn_grid -name line_buffer -macro -cells $sram -grid_over_boundary
add_pdn_connect -grid line_buffer -layers {Metal4 Metal5}
add_pdn_connect -grid line_buffer -layers {Metal5 TopMetal1}

pdngen

# channel stripes down to the ring
# The grid's stripes in the channels between partitions stop at the rows, so
# their current reached the south ring only along Metal1 rails, and one rail
# carried 105% of its share of the LEF's limit. Each is carried down on
# TopMetal1 to its net's south ring side and joined to it there.
proc extend_channel_stripes {via_name limit_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set via [$block findVia $via_name]
    if {$via eq "NULL"} {
        utl::error FLW 32 "No via $via_name in the grid."
    }
    set count 0
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set ring ""
        set stripes {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                set shape [$box getWireShapeType]
                if {$layer eq "TopMetal2" && $shape eq "RING" && [$box getDX] > [$box getDY]} {
                    if {$ring eq "" || [$box yMin] < [$ring yMin]} {
                        set ring $box
                    }
                } elseif {$layer eq "TopMetal1" && $shape eq "STRIPE" && [$box getDY] > [$box getDX]} {
                    lappend stripes $swire $box
                }
            }
        }
        foreach {swire box} $stripes {
            if {[$box yMin] <= [$ring yMax] || [$box yMin] > $limit_um * $dbu} {
                continue
            }
            odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$ring yMin] \
                [$box xMax] [$box yMin] STRIPE
            odb::dbSBox_create $swire $via [$box xCenter] [$ring yCenter] STRIPE
            incr count
        }
    }
    utl::info FLW 33 "Carried $count channel stripes down to the south ring."
}
extend_channel_stripes via6_7_2200_5000_2_1_1960_1960 60.0

# taps
# Five supply taps on the ring's TopMetal2 sides at each of the north and
# south edges, alternating nets: north VDD VSS VDD VSS VDD, south VSS VDD VSS
# VDD VSS.
add_ring_taps north {VDD VSS VDD VSS VDD} TopMetal2 20.0
add_ring_taps south {VSS VDD VSS VDD VSS} TopMetal2 20.0
