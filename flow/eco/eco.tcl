# Release 1.2 on release 1.1's final top: the anchor and bank folds, wired
# from spare cells in metal only (BASE_DB, ECO_DIR)

source flow/ketch_mwd/setup.tcl
source flow/common/spares.tcl
set ::clock_tree_built 1
load_stage $::env(BASE_DB) func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(ECO_DIR)
file mkdir $work $results/final

proc is_register {inst} {
    regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    expr {![string match spare_* [$inst getName]]
          && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]}
}

proc escaped {name} {
    string map {\[ \\\[ \] \\\]} $name
}

# Q net of a register of the RTL, which keeps its name through synthesis
proc register_net {name} {
    set net [[ord::get_db_block] findNet [escaped $name]]
    if {$net eq "NULL"} {
        utl::error FLW 301 "ECO: no net $name."
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || ![is_register [$driver getInst]] || [[$driver getMTerm] getName] ne "Q"} {
        utl::error FLW 302 "ECO: $name is not driven by a register's Q."
    }
    return $net
}

# input pins that a net reaches through repair buffers
proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[net_sinks [$output getNet]]
                }
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# The scan path (SCD), register data (D) and antenna diodes stay on the
# register's net; what is left is logic.
proc logic_sinks {net} {
    set logic {}
    foreach iterm [net_sinks $net] {
        set pin [[$iterm getMTerm] getName]
        if {[is_register [$iterm getInst]] && $pin in {D SCD}} {
            continue
        }
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            utl::error FLW 303 "ECO: [[$iterm getNet] getName] reaches block pin [$iterm getName]."
        }
        lappend logic $iterm
    }
    return $logic
}

# registers that a pin's cell reaches through up to depth cells of logic
proc cone_registers {iterm depth} {
    set found {}
    set front [list [$iterm getInst]]
    for {set level 0} {$level < $depth && [llength $front]} {incr level} {
        set next {}
        foreach inst $front {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach sink [[$output getNet] getITerms] {
                    if {![$sink isInputSignal]} {
                        continue
                    }
                    set cell [$sink getInst]
                    if {[is_register $cell]} {
                        if {[[$sink getMTerm] getName] ni {D SCD}} {
                            continue
                        }
                        set name [regsub {\$_[A-Za-z0-9_]+$} [string map {\\ ""} [$cell getName]] ""]
                        if {$name ni $found} {
                            lappend found $name
                        }
                    } elseif {[[$cell getMaster] isBlock]} {
                        lappend found [$cell getName]
                    } elseif {$cell ni $next} {
                        lappend next $cell
                    }
                }
            }
        }
        set front $next
    }
    if {[llength $front]} {
        utl::error FLW 304 "ECO: the cone of [$iterm getName] goes deeper than $depth cells."
    }
    return $found
}

# Fails unless every register in the cone of each pin matches the pattern.
proc check_cone {pins pattern depth what} {
    foreach iterm $pins {
        set registers [cone_registers $iterm $depth]
        if {![llength $registers]} {
            utl::error FLW 305 "ECO: [$iterm getName] ($what) reaches no register."
        }
        foreach register $registers {
            if {![regexp $pattern $register]} {
                utl::error FLW 306 "ECO: [$iterm getName] ($what) also reaches $register."
            }
        }
    }
}

proc pin_names {pins} {
    lmap iterm $pins {string map {\\ ""} [$iterm getName]}
}

# The ten functions: name, cut pins, input a (the cut pins' net) and input b
set functions {}
proc add_function {name pins b} {
    global functions
    set nets [lsort -unique [lmap iterm $pins {$iterm getNet}]]
    if {![llength $pins]} {
        utl::error FLW 307 "ECO: nothing to cut for $name."
    }
    if {[llength $nets] != 1} {
        utl::error FLW 308 "ECO: the pins of $name lie on [llength $nets] nets."
    }
    lappend functions [list $name $pins [lindex $nets 0] $b]
    utl::info FLW 310 "ECO: $name cuts [join [pin_names $pins] {, }] from [[lindex $nets 0] getName], folds in [$b getName]"
}

# anchor test: the one gate that reads both W[31] and W[30] of its lane, and
# the lane's flat flag; its two pins take the folded bits
set hash u_front_end.u_window_hash
foreach {lane valid} {even {win0_valid} odd {win1_valid|win1_insert}} {
    set bit31 [logic_sinks [register_net $hash.hash_${lane}\[31\]]]
    set bit30 [logic_sinks [register_net $hash.hash_${lane}\[30\]]]
    set flat [net_sinks [register_net $hash.flat_$lane]]
    set gates {}
    foreach iterm $bit31 {
        set inst [$iterm getInst]
        if {[lsearch -exact [lmap pin $bit30 {$pin getInst}] $inst] >= 0
            && [lsearch -exact [lmap pin $flat {$pin getInst}] $inst] >= 0} {
            lappend gates $inst
        }
    }
    set gates [lsort -unique $gates]
    if {[llength $gates] != 1} {
        utl::error FLW 311 "ECO: [llength $gates] anchor gates for the $lane lane."
    }
    set gate [lindex $gates 0]
    foreach {high low} {31 20 30 19} {
        set pins [lmap iterm [logic_sinks [register_net $hash.hash_${lane}\[$high\]]] {
            if {[$iterm getInst] ne $gate} continue
            set iterm
        }]
        check_cone $pins "^$hash.($valid)\$" 8 "anchor test"
        add_function anchor_${lane}\[[expr {$high - 30}]\] $pins [register_net $hash.hash_${lane}\[$low\]]
    }
}

# bank decode W[2:1] and bank bit W[0] at the crossbar: every logic sink of
# these bits; the decode must reach only the lane's valids, the bank bit
# only bit 3 of the lane's data
foreach {window lane} {win0 lane0 win1 lane1} {
    foreach {bit low pattern} [list 2 13 "^u_crossbar.${lane}_valid\\\[\[0-3\]\\\]\$" \
                                   1 12 "^u_crossbar.${lane}_valid\\\[\[0-3\]\\\]\$" \
                                   0 11 "^u_crossbar.${lane}_data\\\[3\\\]\$"] {
        set pins [logic_sinks [register_net $hash.${window}_hash\[$bit\]]]
        check_cone $pins $pattern 4 "bank field of $window"
        add_function ${window}_bank\[$bit\] $pins [register_net $hash.${window}_hash\[$low\]]
    }
}

# The spare XORs. A cluster gives three: an XNOR and an inverter, an A21OI
# whose B1 is the NOR of its inputs, and a MUX selected by a with b and its
# inverse on A0 and A1.
set slot_cells {xnor {xnor_0 inv_0} aoi {aoi_0 nor_0} mux {mux_0 inv_1}}
set kind_cells {}
foreach {kind cell number} $::spare_mix {
    dict set kind_cells $kind $cell
}

# spare cells by name and master, with every input still on its cluster's ties
# and every output open
proc spare_free {inst cluster} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                return 0
            }
        } elseif {$net eq "NULL" || ![string match spare_${cluster}_low_* [$net getName]]} {
            return 0
        }
    }
    return 1
}

set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z]+)_(\d+)$} [$inst getName] -> cluster kind index]} {
        continue
    }
    if {![dict exists $kind_cells $kind] || [[$inst getMaster] getName] ne [dict get $kind_cells $kind]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend clusters $cluster [list ${kind}_$index $inst [$box xCenter] [$box yCenter]]
}
set slots {}
dict for {cluster members} $clusters {
    set xs [lmap member $members {lindex $member 2}]
    set ys [lmap member $members {lindex $member 3}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set cells [dict create {*}[concat {*}[lmap member $members {lrange $member 0 1}]]]
    dict for {slot names} $slot_cells {
        if {![dict exists $cells [lindex $names 0]] || ![dict exists $cells [lindex $names 1]]} {
            continue
        }
        set insts [lmap name $names {dict get $cells $name}]
        if {[llength [lmap inst $insts {if {![spare_free $inst $cluster]} continue; set inst}]] == 2} {
            lappend slots [list $cluster $slot $x $y {*}$insts]
        }
    }
}
utl::info FLW 312 "ECO: [llength $slots] free spare XORs in [dict size $clusters] clusters."

# Cost of a function at a place: the Manhattan distance to the drivers of
# its inputs and to every pin it feeds, so that the new wires stay short.
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [$box xCenter] [$box yCenter]]
        }
    }
    utl::error FLW 313 "ECO: [$net getName] has no driver."
}

proc function_cost {function x y} {
    lassign $function name pins a b
    set points [list [driver_point $a] [driver_point $b]]
    foreach iterm $pins {
        set box [[$iterm getInst] getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
    }
    set cost 0
    foreach point $points {
        lassign $point px py
        incr cost [expr {abs($px - $x) + abs($py - $y)}]
    }
    return $cost
}

# Greedy on the cheapest pair of function and free XOR, the slots of a
# cluster in the order of slot_cells.
set placed {}
set open_functions $functions
while {[llength $open_functions]} {
    set best ""
    foreach function $open_functions {
        foreach slot $slots {
            set cost [function_cost $function {*}[lrange $slot 2 3]]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $function $slot]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 314 "ECO: no free spare XOR for [lindex $open_functions 0 0]."
    }
    lassign $best cost function slot
    lappend placed [list $function $slot]
    set open_functions [lsearch -all -inline -not -exact $open_functions $function]
    set slots [lsearch -all -inline -not -exact $slots $slot]
}

# Every net whose pins change is routed again: the cut nets, the inputs, the
# ties that lose a spare input and the new ones.
set changed {}
set original {}
proc note_changed {net} {
    global changed original
    if {$net ni $changed} {
        lappend changed $net
        dict set original $net [$net getITerms]
    }
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 315 "ECO: [[$inst getMaster] getName] has no pin $pin."
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        note_changed $old
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    $iterm connect $net
    note_changed $net
}

proc net_base {name} {
    return eco_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        utl::error FLW 316 "ECO: net $name exists."
    }
    note_changed $net
    return $net
}

set taken {}
foreach entry $placed {
    lassign $entry function slot
    lassign $function name pins a b
    lassign $slot cluster kind x y first second
    foreach inst [list $first $second] {
        $inst setDoNotTouch 0
        lappend taken [list [$inst getName] "$name [[$inst getMaster] getName]"]
    }
    set base [net_base $name]
    set inner [new_net ${base}_inner]
    set out [new_net $base]
    switch $kind {
        xnor {
            connect_pin $first A $a
            connect_pin $first B $b
            connect_pin $first Y $inner
            connect_pin $second A $inner
            connect_pin $second Y $out
        }
        aoi {
            connect_pin $second A $a
            connect_pin $second B $b
            connect_pin $second Y $inner
            connect_pin $first A1 $a
            connect_pin $first A2 $b
            connect_pin $first B1 $inner
            connect_pin $first Y $out
        }
        mux {
            connect_pin $second A $b
            connect_pin $second Y $inner
            connect_pin $first S $a
            connect_pin $first A0 $b
            connect_pin $first A1 $inner
            connect_pin $first X $out
        }
    }
    foreach iterm $pins {
        connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $out
    }
    utl::info FLW 317 "ECO: $name on spare_$cluster $kind ([format %.1f [expr {double($x) / $dbu}]],\
        [format %.1f [expr {double($y) / $dbu}]] um), [format %.1f [expr {double([function_cost $function $x $y]) / $dbu}]] um of distance"
}

# The top metals are frozen. A changed net with wires on them keeps its
# wires, less the branches that led only to the pins it lost, and the router
# adds what is new.
set frozen_layers {TopMetal1 TopMetal2 TopVia1 TopVia2}
set itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set kept {}
foreach net $changed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set layers {}
    odb::dbWireShapeItr_begin $itr $wire
    while {[odb::dbWireShapeItr_next $itr $shape]} {
        if {[odb::dbShape_isVia $shape]} {
            set via [odb::dbShape_getTechVia $shape]
            if {$via eq "NULL"} {
                set via [odb::dbShape_getVia $shape]
            }
            lappend layers {*}[lmap box [$via getBoxes] {[$box getTechLayer] getName}]
        } else {
            lappend layers [[odb::dbShape_getTechLayer $shape] getName]
        }
    }
    set top [lsort -unique [lmap layer $layers {if {$layer ni $frozen_layers} continue; set layer}]]
    if {[llength $top]} {
        lappend kept $net
        utl::info FLW 318 "ECO: [$net getName] has wires on [join $top {, }] and keeps its wires."
    }
}

# pins of each kept net, those it lost marked cut, with their boxes
set out [open $work/kept_nets.txt w]
foreach net $kept {
    set now [$net getITerms]
    foreach iterm [dict get $original $net] {
        set box [$iterm getBBox]
        puts $out [list [$net getName] [expr {$iterm in $now ? "keep" : "cut"}] [$iterm getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
close $out

# timing of the changed paths on estimated wires, ahead of routing
estimate_parasitics -placement
foreach entry $placed {
    lassign $entry function slot
    set name [lindex $function 0]
    set net [$block findNet [net_base $name]]
    set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay max]
    if {![llength $paths]} {
        utl::error FLW 319 "ECO: no timed path through $name."
    }
    utl::info FLW 320 "ECO: $name, setup slack [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]] ns\
        on estimated wires (slow)"
}

# the other changed nets lose their wires here, and all are routed in a
# session of their own
set out [open $work/changed_nets.txt w]
foreach net $changed {
    puts $out [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL" && $net ni $kept} {
        odb::dbWire_destroy $wire
    }
}
close $out

set out [open $results/final/spares_taken.txt w]
puts $out "# spare cells taken by the release 1.2 change: instance, function and cell"
foreach entry [lsort -index 0 -dictionary $taken] {
    puts $out [join $entry " "]
}
close $out

set counts {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_([a-z]+)_\d+$} [$inst getName] -> cluster kind] && $kind ne "tie"
        && [lsearch -index 0 $taken [$inst getName]] < 0} {
        dict incr counts $kind
    }
}
utl::info FLW 321 "ECO: [llength $taken] spare cells taken, [llength $changed] nets changed; left:\
    [join [lmap {kind count} $counts {format "%d %s" $count $kind}] {, }]"

write_def $work/patched.def
