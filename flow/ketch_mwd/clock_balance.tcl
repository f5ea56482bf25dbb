# clk_ctl, the root gates and the line-buffer SRAMs, balanced to clk
# The tree builder balances each clock on its own. With 230 registers against
# 6,200, clk_ctl's tree came out 1.56 ns shorter than clk's at the slow corner.
# A chain at clk_ctl's root adds what is missing. Each SRAM's clock pin is
# moved up the tree and delayed back to its lead on the registers. A root
# gate whose registers are late is moved up the tree and delayed back to the
# mean. On the routed wires the clock trim (clock_trim.tcl) takes the root
# gates and the SRAMs over, and this step balances clk_ctl and the
# partitions' clock pins again. The targets are derived in the
# specification's clocking section.

# Earliest edge at a clock pin, at the slow corner
proc pin_arrival {pin} {
    set times {}
    foreach edge {rise fall} {
        set value [get_property $pin arrival_max_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend times $value
        }
    }
    if {$times eq ""} {
        error "clock balance: no arrival at [get_full_name $pin]"
    }
    tcl::mathfunc::min {*}$times
}

# Earliest arrival of any of the pins at the fast corner, the early edge
# that the minimum delays give with both corners loaded
proc earliest {pins} {
    set times {}
    foreach pin $pins {
        foreach edge {rise fall} {
            set value [get_property $pin arrival_min_$edge]
            if {[string is double -strict $value] && abs($value) < 1e6} {
                lappend times $value
            }
        }
    }
    if {$times eq ""} {
        error "clock balance: no early arrival at [llength $pins] pins"
    }
    tcl::mathfunc::min {*}$times
}

proc register_pins {clock kind} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {($kind eq "sram") == ($master eq $::sram) && [string match sg13g2_* $master] == ($kind eq "flop")} {
            lappend pins $pin
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [pin_arrival $pin]}]
    }
    expr {$total / [llength $pins]}
}

# Delays one clock pin by a chain of buffers ahead of it, until it is no
# longer early by more than half a buffer. Without placement estimates, as in
# the ECO on extracted wires, each new buffer counts by its cell delay alone,
# which reads short, so a buffer is taken as no less than 0.1 ns (a buf_2 on
# placed wires at the slow corner).
proc delay_pin {pin aim estimate} {
    set now [pin_arrival $pin]
    set before $now
    set step $::clock_chain_step
    set count 0
    set load $pin
    while {$aim - $now > max($step, $::clock_chain_step) / 2 && $count < 10} {
        insert_buffer -buffer_cell $::clock_chain_cell -load_pins $load \
            -buffer_name clock_delay -net_name clock_delay
        set output [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
        set load [get_pins -of_objects [get_cells -of_objects $output] -filter "direction == input"]
        if {$estimate} {
            estimate_parasitics -placement
        }
        set later [pin_arrival $pin]
        set step [expr {$later - $now}]
        set now $later
        incr count
        if {$step <= 0} {
            error "clock balance: a buffer made [get_full_name $pin] no later"
        }
    }
    utl::info FLW 62 "Clock balance: [get_full_name $pin] from [format %.3f $before] to [format %.3f $now] ns by $count $::clock_chain_cell."
}

set ::clock_chain_cell sg13g2_buf_2
set ::clock_chain_step 0.1
set ::routed_chain_step 0.13
set ::routed_chain_step_fast 0.055
set ::sram_lead 0.3
set ::sram_lead_most 0.42
set ::clk_ctl_below 0.1

# Moves a clock pin from its net to the net that drives that net's buffer, or
# further up where that one is at the fanout limit, and removes a buffer
# that is left with no load. A pin moves only onto a net that a buffer
# drives, and returns 0 where there is none.
proc input_net {inst} {
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
            return [$input getNet]
        }
    }
    return NULL
}

proc advance_pin {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set buffer [[$net getFirstOutput] getInst]
    if {![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} {
        return 0
    }
    set upper [input_net $buffer]
    while {1} {
        set source [$upper getFirstOutput]
        if {$source eq "NULL" || ![regexp {^sg13g2_buf_} [[[$source getInst] getMaster] getName]]} {
            return 0
        }
        if {[llength [$upper getITerms]] <= 8} {
            break
        }
        set upper [input_net [$source getInst]]
    }
    $iterm disconnect
    $iterm connect $upper
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    return 1
}

# register clock pins behind a clock gate, through the buffers and leaf
# gates of its branch
proc gated_registers {gate registers} {
    set nets [list [[$gate findITerm GCLK] getNet]]
    set pins {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_buf_} $master] || ($master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal]} {
                        lappend nets [$term getNet]
                    }
                }
            } elseif {[dict exists $registers [get_full_name [sta::db_to_sta_pin $iterm]]]} {
                lappend pins [sta::db_to_sta_pin $iterm]
            }
        }
    }
    return $pins
}

# Brings the registers behind each gate of clk to within a tolerance of the
# mean, on average: a late group has its gate moved up the tree, then a group
# that is early is delayed by a chain ahead of the gate, to within half a
# buffer of the mean.
proc balance_gates {gates target tolerance estimate} {
    set registers {}
    foreach pin [register_pins clk flop] {
        dict set registers [get_full_name $pin] 1
    }
    set moved 0
    set delayed 0
    foreach gate $gates {
        set clock_pin [sta::db_to_sta_pin [$gate findITerm CLK]]
        set pins [gated_registers $gate $registers]
        if {[llength $pins] == 0} {
            continue
        }
        set before [mean_arrival $pins]
        if {abs($before - $target) <= $tolerance} {
            continue
        }
        set moves 0
        while {[mean_arrival $pins] - $target > $::clock_chain_step / 2 && [advance_pin $clock_pin]} {
            if {$estimate} {
                estimate_parasitics -placement
            }
            incr moves
        }
        set gate_aim [expr {[pin_arrival $clock_pin] + $target - [mean_arrival $pins]}]
        delay_pin $clock_pin $gate_aim $estimate
        if {$moves} {
            incr moved
        }
        if {[mean_arrival $pins] > $before + $::clock_chain_step / 2} {
            incr delayed
        }
        utl::info FLW 67 "Clock balance: the [llength $pins] registers behind [$gate getName] from [format %.3f $before] to [format %.3f [mean_arrival $pins]] ns, the gate moved up $moves levels."
    }
    utl::info FLW 71 "Clock balance: of [llength $gates] gates, $moved moved up the tree and $delayed delayed."
}

# One fine step of clk_ctl's root chain: its first buf_2 whose load is the
# next buffer of the chain goes to buf_4. Returns 0 where none is left.
proc upsize_control_chain {} {
    foreach buffer [get_cells -quiet clk_ctl_delay*] {
        set output [get_pins -of_objects $buffer -filter "direction == output"]
        set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        if {[llength $loads] == 1 && [get_property $buffer ref_name] eq $::clock_chain_cell
            && [string match clk_ctl_delay* [get_full_name [get_cells -of_objects $loads]]]} {
            replace_cell $buffer sg13g2_buf_4
            return 1
        }
    }
    return 0
}

proc balance_clocks {estimate} {
    set clock_flops [register_pins clk flop]
    set root_gates {}
    set leaf_gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_gate_*.u_cell [$inst getName]]} {
            lappend root_gates $inst
        } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$inst findITerm CLK] getNet] ne "NULL"} {
            lappend leaf_gates $inst
        }
    }
    # On the routed wires the clock trim balances the root gates and the
    # SRAMs, measuring again after each step, since a pin moved there has no
    # wire until the router has run.
    if {$estimate} {
        balance_gates $root_gates [mean_arrival $clock_flops] [expr {$::clock_chain_step / 2}] $estimate
    }

    # Synthesis' leaf gates hang at different depths of the tree, and the
    # tree builder balances the branches behind them only coarsely: on the
    # placement estimates their registers' means spread from -0.12 to +0.23 ns
    # about the mean. Once the tree is built, a gate's group is brought in
    # when it lies more than half a buffer off. On the routed wires a pin that
    # moves up the tree has no wire yet, so the ECO leaves the leaf gates be.
    if {$estimate} {
        balance_gates $leaf_gates [mean_arrival $clock_flops] [expr {$::clock_chain_step / 2}] $estimate
    }
    set target [mean_arrival $clock_flops]
    utl::info FLW 60 "Clock balance: clk reaches its [llength $clock_flops] registers at [format %.3f $target] ns on average."

    # clk_ctl: a chain at the root, next to the port
    set control_flops [register_pins clk_ctl flop]
    set port [sta::sta_to_db_port [get_ports clk_ctl]]
    set box [[lindex [$port getBPins] 0] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set place [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    set now [mean_arrival $control_flops]
    set early_control [earliest $control_flops]
    set early_clock [earliest $clock_flops]
    set late_control [tcl::mathfunc::max {*}[lmap pin $control_flops {pin_arrival $pin}]]
    set late_clock [tcl::mathfunc::max {*}[lmap pin $clock_flops {pin_arrival $pin}]]
    set before $now
    set step $::clock_chain_step
    set count 0
    # The chain's buf_2 cells speed up less from slow to fast than clk's
    # tree, whose depth the leaf gates raised to about 3.1 ns at slow. Aimed
    # at clk's mean, clk_ctl came out 0.02 ns late at slow and 0.07 ns late
    # at fast, past clk's latest register there, so the chain aims 0.1 ns
    # below the mean.
    set aim [expr {$target - $::clk_ctl_below}]
    while {$aim - $now > max($step, $::clock_chain_step) / 2 && $count < 40} {
        insert_buffer -buffer_cell $::clock_chain_cell -net [get_nets -of_objects [get_ports clk_ctl]] \
            -location $place -buffer_name clk_ctl_delay -net_name clk_ctl_delay
        if {$estimate} {
            estimate_parasitics -placement
        }
        set later [mean_arrival $control_flops]
        set step [expr {$later - $now}]
        if {$step <= 0} {
            error "clock balance: a buffer at clk_ctl's root made its registers no later"
        }
        # On the extracted wires a new buffer reads short, so it counts as
        # it came out on the routed wires.
        if {!$estimate} {
            set step [expr {max($step, $::routed_chain_step)}]
            set later [expr {$now + $step}]
        }
        set now $later
        incr count
    }
    utl::info FLW 61 "Clock balance: $count $::clock_chain_cell at clk_ctl's root, its registers now at [format %.3f $now] ns."

    # The chain's cells scale down further at the fast corner than clk's
    # tree: with the means equal at slow, clk_ctl came out 30 to 50 ps early
    # at fast. On the extracted wires one more buffer goes in while clk_ctl's
    # earliest register would be ahead of clk's at the fast corner, as long
    # as its latest stays within clk's spread at slow. The chain's growth so
    # far is taken as read at slow and 0.43 of that at fast, and a new buffer
    # as it came out on the routed wires of a trial (0.13 ns at slow, 0.055 ns
    # at fast, derates included), since the new buffers have no extracted
    # wires yet.
    set grown [expr {$now - $before}]
    utl::info FLW 69 "Clock balance: before the chain grew by [format %.3f $grown] ns, clk_ctl's earliest register at fast [format %.3f $early_control] ns against clk's [format %.3f $early_clock], its latest at slow [format %.3f $late_control] against [format %.3f $late_clock]."
    set extra 0
    while {!$estimate && $extra < 2
           && $early_control + 0.43 * $grown + $extra * $::routed_chain_step_fast < $early_clock
           && $late_control + $grown + ($extra + 1) * $::routed_chain_step <= $late_clock} {
        insert_buffer -buffer_cell $::clock_chain_cell -net [get_nets -of_objects [get_ports clk_ctl]] \
            -location $place -buffer_name clk_ctl_delay -net_name clk_ctl_delay
        incr extra
    }
    if {$extra} {
        utl::info FLW 68 "Clock balance: $extra more $::clock_chain_cell at clk_ctl's root for the fast corner, its registers now at [format %.3f [mean_arrival $control_flops]] ns."
    }

    # Where a whole buffer would take clk_ctl past clk's latest register at
    # slow, a finer step: a chain buffer whose load is the next buffer of the
    # chain goes to buf_4, whose input then loads the buffer before it. On
    # the routed wires of a trial each such step came out 0.025 ns at slow and
    # 0.010 ns at fast.
    set fine 0
    set grown_slow [expr {$grown + $extra * $::routed_chain_step}]
    set grown_fast [expr {0.43 * $grown + $extra * $::routed_chain_step_fast}]
    while {!$estimate && $early_control + $grown_fast + $fine * 0.010 < $early_clock
           && $late_control + $grown_slow + ($fine + 1) * 0.025 <= $late_clock
           && [upsize_control_chain]} {
        incr fine
    }
    if {$fine} {
        utl::info FLW 70 "Clock balance: $fine chain buffers at clk_ctl's root upsized for the fast corner."
    }

    # SRAMs 0.3 ns ahead of the registers, within half a buffer
    # The read from an SRAM to its capture register needs about 7.4 ns of the
    # 7.5 ns period, and an early SRAM clock gives it the lead back. An SRAM
    # clocked early also gives hold margin to its inputs.
    # The lead counts from the SRAM's earliest capture register where that
    # is ahead of the mean. Leaf gates made the tree 0.5 ns deeper, and the
    # read from g_sram[2] kept only 0.07 ns at sign-off, with its capture
    # register 0.06 ns early. The lead on the mean stays within the
    # specification's 0.45 ns.
    # On the routed wires the clock trim places the SRAMs.
    foreach pin [expr {$estimate ? [register_pins clk sram] : {}}] {
        set macro [get_cells -of_objects $pin]
        set captures [lmap end [get_pins -quiet [get_fanout -endpoints_only -flat \
            -from [get_pins -of_objects $macro -filter "direction == output"]]] {
            if {[catch {get_cells -of_objects $end} flop] || $flop eq ""
                || ![string match sg13g2_sdf* [get_property $flop ref_name]]} {
                continue
            }
            get_pins -of_objects $flop -filter "name == CLK"
        }]
        set reference $target
        if {[llength $captures]} {
            set reference [expr {max($target - $::sram_lead_most + $::sram_lead, min($target, [tcl::mathfunc::min {*}[lmap capture $captures {pin_arrival $capture}]]))}]
        }
        while {$reference - [pin_arrival $pin] < $::sram_lead && [advance_pin $pin]} {
            estimate_parasitics -placement
        }
        delay_pin $pin [expr {$reference - $::sram_lead}] $estimate
    }

    # The tree gives each partition's clock pin the allowance of its view,
    # but not evenly: each is brought to within 50 ps of the latest.
    set block_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "mwd_partition"} {
            lappend block_pins [get_pins [$inst getName]/clk]
        }
    }
    set latest [tcl::mathfunc::max {*}[lmap pin $block_pins {pin_arrival $pin}]]
    foreach pin $block_pins {
        delay_pin $pin [expr {$latest - 0.05}] $estimate
    }
    detailed_placement
}
