# Clock trim of the top on its routed wires, in a session that loads the
# slow corner alone (CORNER=slow), ahead of the ECO's repair rounds.
#
# The specification's clock distribution section sets its targets at the
# slow corner without derates: lane registers and port registers within
# 0.2 ns of their clock's mean, line-buffer SRAMs 0.25 to 0.45 ns ahead of
# clk's mean. The clock stage meets them on placement estimates, which the
# routed wires move by up to 0.2 ns. A clock pin that moves up the tree, or a
# buffer put ahead of it, has no wire until the router has run, and the timer
# then reads its arrival as if the pin sat at the driver. So this stage
# corrects one step for each item that lies outside its aim, routes the
# changed nets, extracts the wires again and measures again, for at most
# four passes. A step is taken only where the arrival that it is expected to
# give lies nearer the aim: a pin moved up the tree is expected at the input
# of the buffer that it skips, a buffer ahead of a pin at 0.13 ns later
# (clock_balance.tcl's routed_chain_step).
# Each aim keeps a margin inside its target for the ECO's later changes,
# which moved clk's mean by 0.03 ns on earlier layouts.

source flow/$::env(DESIGN_NAME)/setup.tcl
set ::clock_tree_built 1
if {$corner ne "slow"} {
    error "clock trim: the session's corner is $corner, not slow"
}
load_stage $results/route/$design.odb func
source flow/ketch_mwd/clock_balance.tcl
file mkdir $results/trim

# the specification's targets are read without the constraints' derates
unset_timing_derate

set trim_passes 4
# aims: centre of a root gate's registers and port registers on their
# clock's mean, an SRAM's lead on clk's mean
set gate_tolerance 0.07
set port_tolerance 0.14
set sram_aim 0.34
set sram_tolerance 0.07

# The net that a pin would join when moved up the tree, as advance_pin picks
# it, and the input pin of the buffer that it would skip last: the pin is
# expected to arrive as that input does. Empty where it can't move.
proc move_target {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set skipped [$driver getInst]
    if {![regexp {^sg13g2_buf_} [[$skipped getMaster] getName]]} {
        return {}
    }
    set upper [input_net $skipped]
    while {1} {
        set source [$upper getFirstOutput]
        if {$source eq "NULL" || ![regexp {^sg13g2_buf_} [[[$source getInst] getMaster] getName]]} {
            return {}
        }
        if {[llength [$upper getITerms]] <= 8} {
            break
        }
        set skipped [$source getInst]
        set upper [input_net $skipped]
    }
    return [sta::db_to_sta_pin [$skipped findITerm A]]
}

# One step for a group of clock pins behind PIN, whose offsets from their
# aim run from LOW to HIGH (positive when late): a move up the tree for a
# late group, a buffer ahead of an early one, where the step brings the
# group's worst offset nearer to zero. Returns {move expected_low
# expected_high} or {delay ...}, or {} for no step.
# A step that a pin has taken before is expected to shift it as much as it
# did then: a buffer ahead of an SRAM's clock pin, whose input sits on a
# slow edge, added 0.18 ns where 0.13 was expected, and a pin that moved up
# and was delayed back would otherwise go round between the two.
proc plan_step {pin low high} {
    set worst [expr {max(abs($low), abs($high))}]
    set name [get_full_name $pin]
    if {$low + $high > 0} {
        set input [move_target $pin]
        if {$input eq ""} {
            return {}
        }
        set kind move
        set shift [expr {[pin_arrival $input] - [pin_arrival $pin]}]
    } else {
        set kind delay
        set shift $::routed_chain_step
    }
    if {[dict exists $::shifts $name $kind]} {
        set shift [dict get $::shifts $name $kind]
    }
    set low [expr {$low + $shift}]
    set high [expr {$high + $shift}]
    if {max(abs($low), abs($high)) < $worst} {
        return [list $kind $low $high]
    }
    return {}
}

# clock pins of registers, SRAMs and blocks behind a net, through buffers
# and clock gates
proc sinks_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master] || ($master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK")} {
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal]} {
                    lappend pins {*}[sinks_below [$term getNet]]
                }
            }
        } else {
            lappend pins [sta::db_to_sta_pin $iterm]
        }
    }
    return $pins
}

# A late or early port register is trimmed with the largest branch above it
# whose registers are all late, or all early, on the same clock: the input
# of the highest clock buffer whose every sink is such a register, or the
# register's own pin. Returns {pin low high}.
proc port_group {pin offset mean flops} {
    set group [list $pin $offset $offset]
    while {1} {
        set driver [[[sta::sta_to_db_pin [lindex $group 0]] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            return $group
        }
        set offsets {}
        foreach sink [sinks_below [$driver getNet]] {
            if {![dict exists $flops [get_full_name $sink]]} {
                return $group
            }
            set value [expr {[pin_arrival $sink] - $mean}]
            if {$value * $offset <= 0} {
                return $group
            }
            lappend offsets $value
        }
        set input [sta::db_to_sta_pin [[$driver getInst] findITerm A]]
        set group [list $input [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
}

# The shift that each pin's last step gave, by pin and kind of step, learnt
# when the pin is measured in the next pass
set shifts {}
set stepped {}
proc learn {pin low high} {
    set name [get_full_name $pin]
    if {[dict exists $::stepped $name]} {
        lassign [dict get $::stepped $name] kind before
        set shift [expr {($low + $high) / 2 - $before}]
        dict set ::shifts $name $kind $shift
        dict unset ::stepped $name
        utl::info FLW 116 "Clock trim: the $kind at $name shifted it by [format %+.3f $shift] ns."
    }
}

proc remember {pin step low high} {
    dict set ::stepped [get_full_name $pin] [list [lindex $step 0] [expr {($low + $high) / 2}]]
}

proc describe {step} {
    if {$step eq ""} {
        return "no step"
    }
    return [format "%s, expected %+.3f to %+.3f" {*}$step]
}

proc take_step {pin kind} {
    if {$kind eq "move"} {
        if {![advance_pin $pin]} {
            error "clock trim: [get_full_name $pin] could not move up the tree"
        }
    } else {
        # beside the pin, so that the buffer drives a short wire and the
        # stronger driver above it keeps the long one
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $::clock_chain_cell -load_pins $pin \
            -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
            -buffer_name clock_delay -net_name clock_delay
    }
}

# registers on a port path of functional mode, by clock pin name
proc port_register_pins {} {
    set ports {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^(scan_|test_mode$|rst_)} [get_full_name $port]]} {
            lappend ports $port
        }
    }
    set cells {}
    foreach cell [concat [get_fanout -from $ports -endpoints_only -only_cells] \
                      [get_fanin -to [get_ports -filter "direction == output" {*}] -startpoints_only -only_cells]] {
        dict set cells [get_full_name $cell] 1
    }
    set pins {}
    foreach clock {clk clk_ctl} {
        foreach pin [register_pins $clock flop] {
            if {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} {
                lappend pins $clock $pin
            }
        }
    }
    return $pins
}

# Measures every item and plans its step. Root gates come first; while a
# gate steps, the pins behind it wait for the next pass.
proc trim_pass {pass} {
    set mean [mean_arrival [register_pins clk flop]]
    set means [dict create clk $mean clk_ctl [mean_arrival [register_pins clk_ctl flop]]]
    utl::info FLW 110 "Clock trim pass $pass: clk's registers at [format %.3f $mean] ns on average, clk_ctl's at [format %.3f [dict get $means clk_ctl]] ns."
    set registers {}
    foreach pin [register_pins clk flop] {
        dict set registers [get_full_name $pin] 1
    }
    set steps {}
    set waiting {}
    foreach gate [[ord::get_db_block] getInsts] {
        if {![string match u_gate_*.u_cell [$gate getName]]} {
            continue
        }
        set pins [gated_registers $gate $registers]
        if {[llength $pins] == 0} {
            continue
        }
        set times [lmap pin $pins {pin_arrival $pin}]
        set low [expr {[tcl::mathfunc::min {*}$times] - $mean}]
        set high [expr {[tcl::mathfunc::max {*}$times] - $mean}]
        set clock_pin [sta::db_to_sta_pin [$gate findITerm CLK]]
        learn $clock_pin $low $high
        set step {}
        if {abs($low + $high) / 2 > $::gate_tolerance} {
            set step [plan_step $clock_pin $low $high]
        }
        utl::info FLW 111 "Clock trim: [llength $pins] registers behind [$gate getName] [format "%+.3f to %+.3f" $low $high] ns from the mean; [describe $step]."
        if {$step ne ""} {
            lappend steps $clock_pin $step
            remember $clock_pin $step $low $high
            foreach pin $pins {
                dict set waiting [get_full_name $pin] 1
            }
        }
    }
    foreach pin [register_pins clk sram] {
        set offset [expr {$::sram_aim - $mean + [pin_arrival $pin]}]
        learn $pin $offset $offset
        set step {}
        if {abs($offset) > $::sram_tolerance} {
            set step [plan_step $pin $offset $offset]
        }
        utl::info FLW 112 "Clock trim: [get_full_name $pin] [format %.3f [expr {$::sram_aim - $offset}]] ns ahead, [format %+.3f $offset] ns from the aim of $::sram_aim ns; [describe $step]."
        if {$step ne ""} {
            lappend steps $pin $step
            remember $pin $step $offset $offset
        }
    }
    set worst 0.0
    set groups {}
    foreach {clock pin} [port_register_pins] {
        set offset [expr {[pin_arrival $pin] - [dict get $means $clock]}]
        set worst [expr {max($worst, abs($offset))}]
        if {abs($offset) <= $::port_tolerance || [dict exists $waiting [get_full_name $pin]]} {
            continue
        }
        set flops {}
        foreach register [register_pins $clock flop] {
            dict set flops [get_full_name $register] 1
        }
        lassign [port_group $pin $offset [dict get $means $clock] $flops] group low high
        if {[dict exists $groups [get_full_name $group]]} {
            continue
        }
        dict set groups [get_full_name $group] 1
        learn $group $low $high
        set step [plan_step $group $low $high]
        utl::info FLW 113 "Clock trim: port register [get_full_name $pin] [format %+.3f $offset] ns from $clock's mean, trimmed at [get_full_name $group] with its branch, [format "%+.3f to %+.3f" $low $high] ns; [describe $step]."
        if {$step ne ""} {
            lappend steps $group $step
            remember $group $step $low $high
        }
    }
    utl::info FLW 114 "Clock trim pass $pass: port registers at most [format %.3f $worst] ns from their clock's mean; [expr {[llength $steps] / 2}] steps."
    return $steps
}

proc measure {name} {
    extract_corners $::results/trim/$name
    read_spef $::results/trim/${name}_slow.spef
}

remove_fillers
measure pass1
for {set pass 1} {$pass <= $trim_passes} {incr pass} {
    set steps [trim_pass $pass]
    if {[llength $steps] == 0} {
        break
    }
    global_route -start_incremental
    foreach {pin step} $steps {
        take_step $pin [lindex $step 0]
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $route_top_layer
    measure pass[expr {$pass + 1}]
}
if {$pass > $trim_passes} {
    set steps [trim_pass final]
    utl::info FLW 115 "Clock trim: [expr {[llength $steps] / 2}] items left outside their aims after $trim_passes passes."
}
finish_routed_change $results/trim/$design.odb
