# Clock insertion delay and skew of a routed level at one corner (CORNER)

set design $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set report $::env(REPORT)

set inputs [list $::env(DEF) $::env(SPEF)]
set views ""
if {[info exists ::env(BLOCK_DIR)] && $::env(BLOCK_DIR) ne ""} {
    set views $::env(BLOCK_DIR)
    lappend inputs $views/mwd_partition.lef
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "clock_tree: FAIL, $file is missing"
        exit 1
    }
}

# libraries of this corner only
source flow/common/libraries.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
if {$views ne ""} {
    read_lef $views/mwd_partition.lef
}
set corner [read_libraries $platform $sram $views]
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
read_spef $::env(SPEF)

# Arrivals are taken without the constraints' 5% derates, which would
# otherwise widen the spread by a tenth of the insertion delay.
unset_timing_derate
set_propagated_clock [all_clocks]

proc sink_kind {pin} {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq $::sram} {
        return sram
    } elseif {[string match sg13g2_* $master]} {
        return flop
    }
    return partition
}

# Earliest of the two transitions, so an inverted leaf gives the delay of
# the rising source edge too.
proc insertion {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set times [lmap value [list $rise $fall] {
        if {[string is double -strict $value] && abs($value) < 1e6} { set value } else { continue }
    }]
    if {[llength $times] == 0} {
        return ""
    }
    tcl::mathfunc::min {*}$times
}

set failures {}
set lines {}

# clock pins of registers, SRAMs and hardened blocks, by clock
set block_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $sram} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
            lappend block_pins $pin
        }
    }
}
set register_pins [all_registers -clock_pins]
if {[llength $register_pins] == 0} {
    lappend failures "no register found"
}

set claimed 0
foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    if {![get_property $clock is_propagated]} {
        lappend failures "clock $name is not propagated"
    }
    # The timer counts a block with setup checks as a register, so its clock
    # pin can come twice.
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    incr claimed [dict size $sinks]
    foreach pin $block_pins {
        if {[lsearch -exact [lmap c [get_property $pin clocks] {get_full_name $c}] $name] >= 0} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
    set arrivals {flop {} sram {} partition {}}
    foreach pin [dict values $sinks] {
        set delay [insertion $pin]
        if {$delay eq ""} {
            lappend failures "no arrival of $name at [get_full_name $pin]"
            continue
        }
        dict lappend arrivals [sink_kind $pin] $delay
    }
    foreach kind {flop sram partition} {
        set values [dict get $arrivals $kind]
        if {[llength $values] == 0} {
            continue
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend lines [format "%-8s %-7s %-10s %6d %9.3f %9.3f %9.3f %9.3f" \
            $name $corner $kind [llength $values] $low $mean $high [expr {$high - $low}]]
        if {$high <= 0.0} {
            lappend failures "clock $name reaches its ${kind}s with no insertion delay, so no tree was built"
        }
    }
    if {[dict get $arrivals flop] eq ""} {
        lappend failures "no register on clock $name"
    }
}
if {$claimed != [llength $register_pins]} {
    lappend failures "[expr {[llength $register_pins] - $claimed}] register clock pins on no clock or on two"
}

# reset networks
# Each reset pin is traced back through buffers and inverters to the cell
# that drives the network, which gives its depth; the network with the most
# pins is the core reset. Arrivals and slack are those of the rising edge,
# the release that the recovery check times.
set reset_lines {}
set roots {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name ne "RESET_B" && !($name eq "rst_n" && [[$inst getMaster] getName] eq "mwd_partition")} {
            continue
        }
        set depth 0
        set net [$iterm getNet]
        set root NULL
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                set root [$net getName]
                break
            }
            set cell [$driver getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
                set root [$cell getName]
                break
            }
            incr depth
            set net NULL
            foreach input [$cell getITerms] {
                if {[$input isInputSignal]} {
                    set net [$input getNet]
                }
            }
        }
        dict lappend roots $root [list [sta::db_to_sta_pin $iterm] $depth]
    }
}
if {[dict size $roots] == 0} {
    lappend failures "no reset pin found"
}
set core_root ""
set core_count 0
dict for {root pins} $roots {
    if {[llength $pins] > $core_count} {
        set core_root $root
        set core_count [llength $pins]
    }
}
if {$core_root ne ""} {
    set depths {}
    set arrivals {}
    set slacks {}
    foreach entry [dict get $roots $core_root] {
        lassign $entry pin depth
        lappend depths $depth
        set arrival [get_property $pin arrival_max_rise]
        set slack [get_property $pin slack_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6
            || ![string is double -strict $slack] || abs($slack) > 1e6} {
            lappend failures "no timed release at [get_full_name $pin]"
            continue
        }
        lappend arrivals $arrival
        lappend slacks $slack
    }
    if {[llength $arrivals]} {
        lappend reset_lines [format "core reset from %s: %d pins, depth %d to %d cells, arrival %.3f to %.3f ns (skew %.3f), worst recovery slack %.3f ns" \
            $core_root [llength $depths] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
            [tcl::mathfunc::min {*}$slacks]]
    }
}

# hold buffers between clocks
# Repair names its hold buffers holdN; each is counted by the clocks at the
# two ends of the shortest path through it.
if {[llength [get_clocks *]] > 1} {
    set crossing 0
    set total 0
    foreach cell [get_cells -quiet hold*] {
        if {![regexp {^hold[0-9]+$} [get_full_name $cell]]} {
            continue
        }
        incr total
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set path [lindex [find_timing_paths -through $output -path_delay min -group_path_count 1] 0]
        if {$path eq ""} {
            continue
        }
        set from [get_property $path startpoint_clock]
        set to [get_property $path endpoint_clock]
        if {$from ne "" && $to ne "" && [get_full_name $from] ne [get_full_name $to]} {
            incr crossing
        }
    }
    lappend reset_lines "hold buffers: $total, of which $crossing on paths between two clocks"
}

# report
set out [open $report w]
puts $out "$design, $corner corner: clock arrival at the sink pins in ns, derates off"
puts $out [format "%-8s %-7s %-10s %6s %9s %9s %9s %9s" clock corner sinks count min mean max skew]
foreach line $lines {
    puts $out $line
}
foreach line $reset_lines {
    puts $out $line
}
foreach failure $failures {
    puts $out "FAIL $failure"
}
if {[llength $failures]} {
    puts $out "clock_tree: $design $corner FAILED"
} else {
    puts $out "clock_tree: $design $corner passed"
}
close $out
puts [read [open $report]]
exit [expr {[llength $failures] > 0}]
