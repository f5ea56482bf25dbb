# Power grid helpers shared by both levels

# Lays a strap on the given layer exactly over each Metal4 supply pin of every
# instance of the macro, on the pin's own net.
proc mirror_macro_supply_pins {macro layer_name} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set wires {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $macro} {
            continue
        }
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set name [$net getName]
            if {![dict exists $wires $name]} {
                dict set wires $name [odb::dbSWire_create $net ROUTED]
            }
            foreach pin [[$iterm getMTerm] getMPins] {
                foreach box [$pin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "Metal4"} {
                        continue
                    }
                    set rect [$box getBox]
                    $transform apply $rect
                    odb::dbSBox_create [dict get $wires $name] $layer \
                        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
                }
            }
        }
    }
}
