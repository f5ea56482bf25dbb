# Metal-only change of the top, made on a released final database (BASE_DB,
# ECO_EDITS, ECO_FROZEN, ECO_DIR)

source flow/ketch_mwd/setup.tcl
set ::clock_tree_built 1
load_stage $::env(BASE_DB) func
set block [ord::get_db_block]
set work $::env(ECO_DIR)
file mkdir $work $results/final

# edit file: one edit a line, names as the DEF writes them
set edits {}
set in [open $::env(ECO_EDITS)]
set number 0
while {[gets $in line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
    if {[llength $words]} {
        lappend edits [list $number {*}$words]
    }
}
close $in
if {![llength $edits]} {
    utl::error FLW 301 "ECO: $::env(ECO_EDITS) holds no edit."
}

proc edit_error {number message} {
    utl::error FLW 302 "ECO: $::env(ECO_EDITS) line $number: $message"
}

proc find_inst {number name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        edit_error $number "no instance $name."
    }
    return $inst
}

proc find_net {number name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        edit_error $number "no net $name."
    }
    return $net
}

proc find_iterm {number inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        edit_error $number "[[$inst getMaster] getName] [$inst getName] has no signal pin $pin."
    }
    return $iterm
}

# A spare is free while every input is on its own cluster's ties and every
# output is open. The spare flop's clock pin is a leaf of the clock tree and
# stays there.
proc spare_free {inst cluster} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}
            || ([$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK")} {
            continue
        }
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

# Every net whose pins change is routed again: the nets that pins leave, the
# ties among them, and the new ones.
set changed {}
set original {}
proc note_changed {net} {
    global changed original
    if {$net ni $changed} {
        lappend changed $net
        dict set original $net [$net getITerms]
    }
}

# Reset and tie nets are dont_touch, which bars connecting and
# disconnecting, so it is cleared around the change and set back.
proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        note_changed $old
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    note_changed $net
}

# the edits, in the file's order
set taken {}
set created {}
foreach edit $edits {
    set words [lassign $edit number command]
    switch -- $command {
        take {
            if {[llength $words] != 3} {
                edit_error $number "take wants an instance, its cell and the function it gets."
            }
            lassign $words name cell function
            set inst [find_inst $number $name]
            if {![regexp {^spare_(\d+)_[a-z]+_\d+$} $name -> cluster]} {
                edit_error $number "$name is not a spare cell."
            }
            if {[[$inst getMaster] getName] ne $cell} {
                edit_error $number "$name is [[$inst getMaster] getName], not $cell."
            }
            if {[dict exists $taken $name]} {
                edit_error $number "$name is taken twice."
            }
            if {![spare_free $inst $cluster]} {
                edit_error $number "$name is not free: an input is off its ties or its output drives a net."
            }
            $inst setDoNotTouch 0
            dict set taken $name [list $function $cell $cluster]
        }
        net {
            if {[llength $words] != 1} {
                edit_error $number "net wants one name."
            }
            set net [odb::dbNet_create $block [lindex $words 0]]
            if {$net eq "NULL"} {
                edit_error $number "net [lindex $words 0] exists."
            }
            note_changed $net
            lappend created $net
        }
        connect {
            # a pin of a taken spare, open or on its cluster's ties
            if {[llength $words] != 3} {
                edit_error $number "connect wants an instance, a pin and a net."
            }
            lassign $words name pin net_name
            if {![dict exists $taken $name]} {
                edit_error $number "$name is not a spare taken above."
            }
            set iterm [find_iterm $number [find_inst $number $name] $pin]
            set old [$iterm getNet]
            set cluster [lindex [dict get $taken $name] 2]
            if {$old ne "NULL" && ![string match spare_${cluster}_low_* [$old getName]]} {
                edit_error $number "$name/$pin is on [$old getName] already."
            }
            rewire $iterm [find_net $number $net_name]
        }
        move {
            # a pin of the design, from the net that it is on to another
            if {[llength $words] != 4} {
                edit_error $number "move wants an instance, a pin, the net it leaves and the net it joins."
            }
            lassign $words name pin from to
            set iterm [find_iterm $number [find_inst $number $name] $pin]
            set old [$iterm getNet]
            if {$old eq "NULL" || [$old getName] ne $from} {
                edit_error $number "$name/$pin is on [expr {$old eq "NULL" ? "no net" : [$old getName]}], not $from."
            }
            rewire $iterm [find_net $number $to]
        }
        default {
            edit_error $number "unknown edit '$command' (take, net, connect or move)."
        }
    }
}

# Each new net has one driver and a load, and each taken spare drives
# something.
foreach net $created {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads + [llength [$net getBTerms]] == 0} {
        utl::error FLW 303 "ECO: new net [$net getName] has $drivers drivers and $loads loads."
    }
}
dict for {name entry} $taken {
    set drives 0
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            set drives 1
        }
    }
    if {!$drives} {
        utl::error FLW 304 "ECO: taken spare $name drives nothing."
    }
}

# The frozen layers keep their wires. A changed net with wires on them keeps
# all its wires, less the branches that led only to the pins it lost, and
# the router adds what is new.
set frozen_layers [split $::env(ECO_FROZEN) ,]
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
    set frozen [lsort -unique [lmap layer $layers {if {$layer ni $frozen_layers} continue; set layer}]]
    if {[llength $frozen]} {
        lappend kept $net
        utl::info FLW 305 "ECO: [$net getName] has wires on [join $frozen {, }] and keeps its wires."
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

# timing through the new nets on estimated wires, ahead of routing
estimate_parasitics -placement
foreach net $created {
    set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay max]
    if {![llength $paths]} {
        utl::error FLW 306 "ECO: no timed path through [$net getName]."
    }
    utl::info FLW 307 "ECO: [$net getName], setup slack [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]] ns\
        on estimated wires (slow)"
}

# The other changed nets lose their wires here, and all are routed in a
# session of their own.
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
puts $out "# spare cells taken by the metal-only change: instance, function and cell"
foreach name [lsort -dictionary [dict keys $taken]] {
    lassign [dict get $taken $name] function cell
    puts $out "$name $function $cell"
}
close $out

set counts {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_([a-z]+)_\d+$} [$inst getName] -> kind] && $kind ne "tie"
        && ![dict exists $taken [$inst getName]]} {
        dict incr counts $kind
    }
}
utl::info FLW 308 "ECO: [dict size $taken] spare cells taken, [llength $created] nets added,\
    [llength $changed] nets changed; left: [join [lmap {kind count} $counts {format "%d %s" $count $kind}] {, }]"

write_def $work/patched.def
