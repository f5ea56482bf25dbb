# Signal pins from a level's pin file

# Every signal pin gets the layer, rectangle and status of the released
# layout, so the chip floorplan stays valid whatever the netlist's order.
# Supply shapes in the file come from the power grid.
proc place_pins_from_file {pin_file} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            dict set ports [$bterm getName] $bterm
        }
    }
    set die [$block getDieArea]
    set stream [open $pin_file]
    set header {}
    set placed {}
    foreach line [split [read $stream] "\n"] {
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        set values [lrange $line 1 end]
        switch [lindex $line 0] {
            units - die {
                dict set header [lindex $line 0] $values
            }
            pin {
                lassign $values name direction use layer x0 y0 x1 y1 status
                if {$use ne "SIGNAL"} {
                    continue
                }
                if {![dict exists $ports $name] || [dict exists $placed $name]} {
                    utl::error FLW 14 "$pin_file places $name, which the netlist lacks or which it placed before."
                }
                set bterm [dict get $ports $name]
                if {[$bterm getIoType] ne $direction} {
                    utl::error FLW 14 "$name is [$bterm getIoType] in the netlist and $direction in $pin_file."
                }
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin [[$db getTech] findLayer $layer] $x0 $y0 $x1 $y1
                $pin setPlacementStatus $status
                dict set placed $name $layer
            }
        }
    }
    close $stream
    if {$header ne [dict create units $dbu die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]} {
        utl::error FLW 13 "$pin_file is for units and die {$header}, not this block's."
    }
    set unplaced {}
    foreach name [dict keys $ports] {
        if {![dict exists $placed $name]} {
            lappend unplaced $name
        }
    }
    if {[llength $unplaced]} {
        utl::error FLW 15 "Netlist ports missing from $pin_file ([llength $unplaced]): [lrange $unplaced 0 9]"
    }
    utl::info FLW 16 "Placed [dict size $placed] pins from $pin_file."
}
