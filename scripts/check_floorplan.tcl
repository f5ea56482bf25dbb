# Holds a placed level to its floorplan and scan targets. Run in openroad:
#   DESIGN_NAME=mwd_partition DEF=build/mwd_partition/place/mwd_partition.def \
#     openroad -no_splash -exit scripts/check_floorplan.tcl
# The top also needs BLOCK_LEF, the partition's abstract. PINS names the pin
# file that the pins are held to, constraints/<design>.pins if unset. Exits 1
# on a failure.

set design $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
if {[info exists ::env(BLOCK_LEF)]} {
    read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc verdict {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}

proc by_x {insts} {
    set keyed [lmap inst $insts {list [lindex [$inst getLocation] 0] $inst}]
    lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}
}

# targets of each level
if {$design eq "mwd_partition"} {
    set width_range {680 700}
    set height_range {1430 1450}
    set utilization_range {48 65}
    set halo 10.0
    set top_layer Metal5
    set sides {north {*}}
    set chains {clk {0 1 2 3}}
    set resets {}
} else {
    set width_range {3050 3070}
    set height_range {2440 2460}
    set utilization_range {5 70}
    set halo 10.0
    set top_layer TopMetal2
    set sides {
        west {pix_* clk rst_n scan_* test_mode}
        east {rec_* csr_* clk_ctl rst_ctl_n}
        north {mem_*}
    }
    set chains {clk {16 17 18 19} clk_ctl {20}}
    set resets {rst_n rst_ctl_n}
}

# die
set width [um [$die dx]]
set height [um [$die dy]]
verdict [expr {$width >= [lindex $width_range 0] && $width <= [lindex $width_range 1]
    && $height >= [lindex $height_range 0] && $height <= [lindex $height_range 1]}] \
    die [format "%.2f x %.2f um" $width $height]

# utilization of the rows left by the macros and their halos
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
verdict [expr {$utilization >= [lindex $utilization_range 0] && $utilization <= [lindex $utilization_range 1]}] \
    utilization [format "%.1f%% of %.0f um2 of rows (target %s%%)" $utilization $row_area $utilization_range]

# halos: no row and no cell within the halo of a macro
set intruders 0
set crossed 0
foreach macro $macros {
    set box [$macro getBBox]
    set margin [expr {round($halo * $dbu) - 1}]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
            incr crossed
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set c [$inst getBBox]
        if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0 && $crossed == 0}] halos \
    "[llength $macros] macros with $halo um halos, $crossed rows and $intruders cells inside"

# macro places and orientations
set banks [by_x [instances_of $sram]]
if {$design eq "mwd_partition"} {
    set ok [expr {[llength $banks] == 2}]
    if {$ok} {
        lassign $banks west east
        set ok [expr {[$west getOrient] eq "R90" && [$east getOrient] eq "R270"
            && [um [[$west getBBox] xMin]] < 10.0 && [um [expr {[$die xMax] - [[$east getBBox] xMax]}]] < 10.0}]
    }
    verdict $ok macros "bank SRAMs: [lmap inst $banks {$inst getOrient}], west R90 and east R270 at the edges"
} else {
    set ok [expr {[llength $banks] == 8}]
    if {$ok} {
        foreach {even odd} $banks {
            if {[$even getOrient] ne "R90" || [$odd getOrient] ne "R270"} {
                set ok 0
            }
        }
    }
    verdict $ok macros "line-buffer SRAMs west to east: [lmap inst $banks {$inst getOrient}], pairs R90 R270"

    set partitions [by_x [instances_of mwd_partition]]
    set ok [expr {[llength $partitions] == 4}]
    set gaps {}
    set previous ""
    foreach part $partitions {
        set box [$part getBBox]
        if {[$part getOrient] ne "R0" || abs([um [$box yMin]] - 60.0) > 5.0} {
            set ok 0
        }
        if {$previous ne ""} {
            set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            lappend gaps [format %.1f $gap]
            if {$gap > 40.005 || $gap < 0} {
                set ok 0
            }
        }
        set previous $part
    }
    verdict $ok partitions "[llength $partitions] in R0 along the south edge, channels $gaps um"
}

# pin sides
proc side_of {box} {
    global die
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            incr counted
            if {[side_of $box] ne $wanted} {
                lappend misplaced "$name ([side_of $box])"
            }
        }
    }
}
verdict [expr {[llength $misplaced] == 0}] pins \
    "$counted signal pins, [llength $misplaced] on the wrong side [lrange $misplaced 0 4]"

# pins against the pin file
# Every shape of every pin, supply pins too, must be in the file with the
# same direction, use, layer, rectangle and status, and none may be missing.
if {[info exists ::env(PINS)]} {
    set pin_file $::env(PINS)
} else {
    set pin_file constraints/$design.pins
}
set expected {}
set header {}
if {[catch {open $pin_file} stream]} {
    verdict 0 pin_file "cannot read $pin_file"
} else {
    foreach line [split [read $stream] "\n"] {
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        set values [lrange $line 1 end]
        switch [lindex $line 0] {
            design - units - die {
                dict set header [lindex $line 0] $values
            }
            pin {
                dict lappend expected [lindex $values 0] [lrange $values 1 8]
            }
        }
    }
    close $stream

    # The DEF writes FIRM as FIXED, and read_def reads a fixed pin back as FIRM.
    set found {}
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            set status [string map {FIRM FIXED} [$pin getPlacementStatus]]
            foreach box [$pin getBoxes] {
                dict lappend found [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] \
                    [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $status]
            }
        }
    }
    set missing {}
    set extra {}
    set moved {}
    foreach name [lsort -dictionary [dict keys $expected]] {
        if {![dict exists $found $name]} {
            lappend missing $name
            continue
        }
        foreach want [lsort [dict get $expected $name]] have [lsort [dict get $found $name]] {
            if {$want ne $have} {
                lappend moved "$name {$have} against {$want}"
                break
            }
        }
    }
    foreach name [lsort -dictionary [dict keys $found]] {
        if {![dict exists $expected $name]} {
            lappend extra $name
        }
    }
    set wanted [dict create design $design units $dbu \
        die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    set shapes [llength [concat {*}[dict values $expected]]]
    set problems {}
    if {$header ne $wanted} {
        lappend problems "the file is for {$header}"
    }
    foreach {kind names} [list missing $missing "not in the file" $extra changed $moved] {
        if {[llength $names]} {
            lappend problems "[llength $names] $kind: [lrange $names 0 2]"
        }
    }
    verdict [expr {$shapes > 0 && [llength $problems] == 0}] pin_file \
        "[dict size $expected] pins, $shapes shapes in $pin_file,\
        [expr {[llength $problems] ? [join $problems {, }] : {every shape in place}}]"
}

# routing layers: settings, signal pins, and the partition's supply pins
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
regexp {set signal_layers (\S+)-(\S+)} [read [open flow/$design/setup.tcl]] -> lowest highest
set ok [expr {[[$tech findLayer $highest] getRoutingLevel] <= $top_level}]
set supply_layers {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {$supply} {
                dict incr supply_layers [$layer getName]
            } elseif {[$layer getRoutingLevel] > $top_level} {
                set ok 0
            }
        }
    }
}
if {$design eq "mwd_partition"} {
    set ok [expr {$ok && [dict keys $supply_layers] eq "TopMetal1"}]
} else {
    set ok [expr {$ok && [dict keys $supply_layers] eq "TopMetal2" && [dict get $supply_layers TopMetal2] == 10}]
}
verdict $ok layers "signal routing $lowest to $highest, no signal pin above $top_layer,\
    supply pins [dict get $supply_layers]"

# scan chains
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]
}

proc repeater_output {inst} {
    set out [$inst findITerm X]
    if {$out eq "NULL"} {
        set out [$inst findITerm Y]
    }
    return [$out getNet]
}

# What a net reaches through buffers and inverters: {pin ITERM} for scan
# inputs and block pins, {port BTERM} for output ports.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || [[$inst getMaster] isBlock]} {
            lappend found [list pin $iterm]
        } elseif {[is_repeater $inst]} {
            set out [repeater_output $inst]
            if {$out ne "NULL"} {
                lappend found {*}[scan_loads $out]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

# The input port that drives a net through repeaters, or "".
proc port_behind {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# The net behind a chain of buffers.
proc source_net {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Test enable pins that a net reaches through repeaters: {upright inverted}.
proc enable_loads {net {inverted 0}} {
    set upright 0
    set flipped 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            if {$inverted} {
                incr flipped
            } else {
                incr upright
            }
        } elseif {[is_repeater $inst]} {
            set out [repeater_output $inst]
            if {$out ne "NULL"} {
                set turn [string match sg13g2_inv_* [[$inst getMaster] getName]]
                lassign [enable_loads $out [expr {$inverted ^ $turn}]] more other
                incr upright $more
                incr flipped $other
            }
        }
    }
    return [list $upright $flipped]
}

# Spare flops (spare_<cluster>_flop_<index>) wait unstitched, with SCE tied low.
set plain 0
set scanned {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^spare_\d+_} [$inst getName]]} {
        incr spare_flops [regexp {^sg13g2_s?dfrbp} $master]
    } elseif {[regexp {^sg13g2_dfrbp} $master]} {
        incr plain
    } elseif {[regexp {^sg13g2_sdfrbp} $master]} {
        dict set scanned [$inst getName] 0
    }
}
verdict [expr {$plain == 0}] scan_swap "[dict size $scanned] scan flops, $plain plain flops left,\
    $spare_flops spare flops apart"

set chain_count 0
set lengths {}
set faults {}
dict for {clock bits} $chains {
    foreach bit $bits {
        set start [$block findBTerm "scan_in\[$bit\]"]
        set net [$start getNet]
        set length 0
        set last ""
        while 1 {
            set next ""
            foreach load [scan_loads $net] {
                lassign $load kind object
                if {$kind eq "port" && [$object getName] eq "scan_out\[$bit\]"} {
                    set next end
                } elseif {$kind eq "pin" && ![[[$object getInst] getMaster] isBlock]} {
                    set next [$object getInst]
                }
            }
            if {$next eq "end" || $next eq ""} {
                break
            }
            if {[clock_port [$next findITerm CLK]] ne $clock} {
                lappend faults "chain $bit mixes clocks at [$next getName]"
            }
            dict incr scanned [$next getName]
            incr length
            set last $next
            set net [[$next findITerm Q] getNet]
            if {$net eq "NULL" || $length > 100000} {
                break
            }
        }
        if {$next ne "end"} {
            lappend faults "chain $bit does not reach scan_out\[$bit\]"
        }
        if {$last ne "" && [port_behind [[$last findITerm D] getNet]] in $resets} {
            lappend faults "chain $bit ends on the synchronizer stage [$last getName]"
        }
        incr chain_count
        lappend lengths $length
    }
}
# a synchronizer's first stage shifts into its own second stage
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]
        || [port_behind [[$inst findITerm D] getNet]] ni $resets} {
        continue
    }
    set q [[$inst findITerm Q] getNet]
    foreach load [scan_loads $q] {
        lassign $load kind object
        if {$kind ne "pin" || [[[$object getInst] getMaster] isBlock]} {
            continue
        }
        set next [$object getInst]
        if {[source_net [[$next findITerm D] getNet]] ne $q} {
            lappend faults "[$inst getName] shifts into [$next getName], not its second stage"
        }
    }
}

set missed 0
set doubled 0
dict for {name times} $scanned {
    if {$times == 0} {
        incr missed
    } elseif {$times > 1} {
        incr doubled
    }
}
if {$missed || $doubled} {
    lappend faults "$missed scan flops on no chain, $doubled on two"
}
verdict [expr {[llength $faults] == 0}] scan_chains \
    "$chain_count chains of [join $lengths {, }] flops [lrange $faults 0 3]"

# partition chains pass through the top's scan ports
if {$design eq "ketch_mwd"} {
    set broken {}
    set index 0
    foreach part [lsort -dictionary [lmap inst [instances_of mwd_partition] {$inst getName}]] {
        set inst [$block findInst $part]
        for {set chain 0} {$chain < 4} {incr chain} {
            set bit [expr {4 * $index + $chain}]
            set in [[$block findBTerm "scan_in\[$bit\]"] getNet]
            set pin [$inst findITerm "scan_in\[$chain\]"]
            if {[list pin $pin] ni [scan_loads $in]} {
                lappend broken "scan_in\[$bit\]"
            }
            set out [[$inst findITerm "scan_out\[$chain\]"] getNet]
            if {[list port [$block findBTerm "scan_out\[$bit\]"]] ni [scan_loads $out]} {
                lappend broken "scan_out\[$bit\]"
            }
        }
        incr index
    }
    verdict [expr {[llength $broken] == 0}] partition_chains \
        "chains 0 to 15 through the partitions, [llength $broken] broken [lrange $broken 0 3]"
}

# scan enable: every scan flop and clock gate, through a buffer tree
set test_pins 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(sdfrbp|slgcp)} [[$inst getMaster] getName]]
        && ![regexp {^spare_\d+_} [$inst getName]]} {
        incr test_pins
    }
}
set enable [[$block findBTerm scan_en] getNet]
set port_loads [llength [lsearch -all [lmap iterm [$enable getITerms] {$iterm isInputSignal}] 1]]
lassign [enable_loads $enable] reached inverted
verdict [expr {$reached == $test_pins && $inverted == 0 && $port_loads <= 8}] scan_enable \
    "$reached of $test_pins scan flops and clock gates on scan_en, $inverted inverted,\
    $port_loads loads on the port's own net"

if {$failures} {
    puts "check_floorplan: $design FAILED ($failures)"
    exit 1
}
puts "check_floorplan: $design passed"
