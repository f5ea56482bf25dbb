# clk_ctl and the line-buffer SRAMs, balanced to the registers of clk
# The tree builder balances each clock on its own. With 230 registers against
# 6,200, clk_ctl's tree came out 1.56 ns shorter than clk's at the slow corner,
# and the SRAMs, on a tree of their own, up to 0.45 ns early. Buffers at
# clk_ctl's root and ahead of each early SRAM's clock pin add what is missing.
# The targets are derived in the specification's clocking section.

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
# the ECO on extracted wires, each new buffer counts by its cell delay alone.
proc delay_pin {pin aim estimate} {
    set now [pin_arrival $pin]
    set before $now
    set step 0.0
    set count 0
    set load $pin
    while {$aim - $now > $step / 2 && $count < 10} {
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

proc balance_clocks {estimate} {
    set clock_flops [register_pins clk flop]
    set target [mean_arrival $clock_flops]
    utl::info FLW 60 "Clock balance: clk reaches its [llength $clock_flops] registers at [format %.3f $target] ns on average."

    # clk_ctl: a chain at the root, next to the port
    set control_flops [register_pins clk_ctl flop]
    set port [sta::sta_to_db_port [get_ports clk_ctl]]
    set box [[lindex [$port getBPins] 0] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set place [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    set now [mean_arrival $control_flops]
    set step 0.0
    set count 0
    while {$target - $now > $step / 2 && $count < 40} {
        insert_buffer -buffer_cell $::clock_chain_cell -net [get_nets -of_objects [get_ports clk_ctl]] \
            -location $place -buffer_name clk_ctl_delay -net_name clk_ctl_delay
        if {$estimate} {
            estimate_parasitics -placement
        }
        set later [mean_arrival $control_flops]
        set step [expr {$later - $now}]
        set now $later
        incr count
        if {$step <= 0} {
            error "clock balance: a buffer at clk_ctl's root made its registers no later"
        }
    }
    utl::info FLW 61 "Clock balance: $count $::clock_chain_cell at clk_ctl's root, its registers now at [format %.3f $now] ns."

    # SRAMs no more than 0.2 ns ahead of the registers
    foreach pin [register_pins clk sram] {
        delay_pin $pin [expr {$target - 0.2}] $estimate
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
