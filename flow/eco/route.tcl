# Scratch session of the change: the changed nets routed on Metal1 to
# Metal5 around every other net, which is held as special wiring (ECO_DIR)

set platform $::env(PLATFORM_DIR)
set work $::env(ECO_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $::env(BLOCK_DIR)/mwd_partition.lef
read_def $work/trimmed.def
set block [ord::get_db_block]

set changed {}
set in [open $work/changed_nets.txt]
while {[gets $in name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 331 "ECO route: no net $name."
    }
    dict set changed $net 1
}
close $in

# The router moves wires of other nets to make way, whatever their status,
# so each unchanged net becomes special and its wires special wires.
set itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbWireShapeItr_begin $itr $wire
        while {[odb::dbWireShapeItr_next $itr $shape]} {
            if {[odb::dbShape_isVia $shape]} {
                set via [odb::dbShape_getTechVia $shape]
                if {$via eq "NULL"} {
                    set via [odb::dbShape_getVia $shape]
                }
                lassign [odb::dbShape_getViaXY $shape] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [odb::dbShape_getBox $shape]
                odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
utl::info FLW 332 "ECO route: $held nets held with $boxes special shapes, [dict size $changed] nets to route."

# Coupling onto the clock tree moves its arrivals, so the changed nets keep
# off the track beside every clock wire on Metal2 to Metal5. The keep-outs
# leave room round the changed nets' own pins, so that each stays reachable.
set pin_boxes {}
foreach net [dict keys $changed] {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set keepouts 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            set layer [$sbox getTechLayer]
            if {[$layer getName] ni {Metal2 Metal3 Metal4 Metal5}} {
                continue
            }
            set pitch [$layer getPitch]
            set x1 [expr {[$sbox xMin] - $pitch}]
            set y1 [expr {[$sbox yMin] - $pitch}]
            set x2 [expr {[$sbox xMax] + $pitch}]
            set y2 [expr {[$sbox yMax] + $pitch}]
            set near_pin 0
            foreach box $pin_boxes {
                lassign $box px1 py1 px2 py2
                if {$x1 < $px2 + $pitch && $px1 - $pitch < $x2 && $y1 < $py2 + $pitch && $py1 - $pitch < $y2} {
                    set near_pin 1
                    break
                }
            }
            if {!$near_pin} {
                odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
                incr keepouts
            }
        }
    }
}
utl::info FLW 333 "ECO route: $keepouts keep-outs beside clock wires."

# A net that keeps wires on the top metals would be routed anew under a
# lower top layer, so the detailed route may reach TopMetal2. Its guides
# end at Metal5, and the splice fails on any new wire above.
set_routing_layers -signal Metal2-Metal5
global_route -verbose
detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer TopMetal2 -verbose 1
check_antennas -verbose -report_file $work/antenna.rpt

# Only the changed nets' wires leave this session. The held wires go first,
# since some patches of odd size can't be written as special paths.
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        odb::dbNet_destroySWires $net
        $net clearSpecial
    }
}
write_def $work/routed.def
