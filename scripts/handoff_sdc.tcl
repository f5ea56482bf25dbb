# Hand-off SDC of one level, mode and corner, with the mean clock arrival as numbers

# The project's SDC counts its port budgets from a register near the mean
# clock arrival (at_mean_arrival, a -reference_pin). The copy written here
# gives the same budgets against the plain clock, with that register's
# arrivals at this corner added in, so that it reads without the helper.

set design $::env(DESIGN_NAME)
set mode $::env(MODE)
set out $::env(HANDOFF_SDC)
file delete $out

source flow/$design/setup.tcl

set constraints constraints/$design.$mode.sdc
set spef $results/final/${design}_$corner.spef
foreach path [list $constraints $spef $results/final/$design.odb] {
    if {![file isfile $path]} {
        error "hand-off SDC: $path is missing"
    }
}

# final layout with its parasitics ahead of the SDC, as sign-off reads it
# The reference register is then picked on the extracted clock tree. The
# SPEF is read again after the SDC, because a load that the SDC sets after
# the parasitics is timed wrongly until they are read once more.

set ::clock_tree_built 1
read_db $results/final/$design.odb
block_settings
read_spef $spef
read_sdc $constraints
read_spef $spef

# reference pin of each clock, as the timer holds the delays
set written [file rootname $out].written.sdc
write_sdc -digits 6 $written
set channel [open $written]
set references {}
foreach line [split [read $channel] \n] {
    if {![regexp {^set_(input|output)_delay } $line]} {
        continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
        error "hand-off SDC: delay without a clock in the written constraints: $line"
    }
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
        dict set references $clock $pin 1
    } else {
        dict set references $clock "" 1
    }
}
close $channel
file delete $written

# early and late arrival of each reference register's rising clock edge
set arrivals {}
dict for {clock pins} $references {
    if {[dict exists $pins ""]} {
        error "hand-off SDC: port delays of $clock have no reference pin, so they do not count from at_mean_arrival"
    }
    if {[dict size $pins] != 1} {
        error "hand-off SDC: the port delays of $clock count from [dict size $pins] registers\
            ([join [dict keys $pins] {, }]), not from one"
    }
    set pin [lindex [dict keys $pins] 0]
    with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "hand-off SDC: no rising arrival of $clock at $pin in '[string trim $text]'"
    }
    dict set arrivals $clock [dict create pin $pin early $early late $late \
        mean [mean_clock_arrival $clock]]
    utl::info FLW 60 [format "%s at %s: %s arrives %.4f early, %.4f late, register mean %.4f ns" \
        $clock $corner $pin $early $late [dict get $arrivals $clock mean]]
}

# The timer counts an input's -max from the reference's late arrival and
# its -min from the early one, and an output's -max against the early
# arrival of the capture edge and its -min against the late one.
proc shifted {direction side value name} {
    set side [dict get {max late min early} $side]
    if {$direction eq "output"} {
        set side [dict get {late early early late} $side]
    }
    set sign [expr {$direction eq "input" ? "+" : "-"}]
    return "\[expr {$value $sign \$${name}_$side}\]"
}

# rewritten source

set channel [open $constraints]
set lines [split [read $channel] \n]
close $channel
set helpers {}
set kept {}
set sourced 0
set propagated 0
set rewritten 0
set graded 0
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    # The chip's timer has no MWD_PERIOD_NS, so the copy holds the grade's
    # period as a number. Without it, a copy would fall back to the layout's
    # 7.5 ns at every grade.
    if {[regexp {^\s*if \{\[info exists ::env\(MWD_PERIOD_NS\)\]\} \{\s*$} $line]} {
        set block [lmap offset {1 2 3 4} {string trim [lindex $lines $index+$offset]}]
        if {[lindex $block 0] ne "set period \$::env(MWD_PERIOD_NS)" || [lindex $block 1] ne "\} else \{"
            || ![regexp {^set period \S+$} [lindex $block 2]] || [lindex $block 3] ne "\}"} {
            error "hand-off SDC: unexpected body under the MWD_PERIOD_NS test in $constraints"
        }
        if {![info exists ::env(MWD_PERIOD_NS)] || ![string is double -strict $::env(MWD_PERIOD_NS)]} {
            error "hand-off SDC: $constraints takes its period from MWD_PERIOD_NS, which names no grade here"
        }
        # the comments above the test describe the variable, so they go too
        while {[llength $kept] && [string match "#*" [string trim [lindex $kept end]]]} {
            set kept [lrange $kept 0 end-1]
        }
        lappend kept "# core clock period of the grade" "set period $::env(MWD_PERIOD_NS)"
        incr graded
        incr index 4
        continue
    }
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
        incr sourced
        continue
    }
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
        if {![dict exists $arrivals $clock]} {
            error "hand-off SDC: $constraints refers to $clock, which no port delay uses"
        }
        dict set helpers $name $clock
        lappend kept "${indent}set $name {-clock $clock}"
        foreach side {early late} {
            lappend kept [format "%sset %s_%s %.4f" $indent $name $side [dict get $arrivals $clock $side]]
        }
        continue
    }
    # the block is routed, so its clocks are always propagated
    if {[regexp {^\s*if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*$} $line]} {
        if {[string trim [lindex $lines $index+1]] ne "set_propagated_clock \[all_clocks\]"
            || [string trim [lindex $lines $index+2]] ne "\}"} {
            error "hand-off SDC: unexpected body under the clock_tree_built test in $constraints"
        }
        lappend kept "set_propagated_clock \[all_clocks\]"
        incr propagated
        incr index 2
        continue
    }
    # A budget is a number, a variable or one bracketed expr without nested braces.
    if {[regexp {^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\[expr \{[^{}\[\]]*\}\]|[^\s\[\]{}]+)\s+(.+)$} $line \
             -> indent direction name side value rest]} {
        if {![dict exists $helpers $name]} {
            error "hand-off SDC: \$$name in '$line' is no at_mean_arrival"
        }
        lappend kept "${indent}set_${direction}_delay {*}\$$name -$side [shifted $direction $side $value $name] $rest"
        incr rewritten
        continue
    }
    foreach name [dict keys $helpers] {
        if {[regexp "\\mset\\s+${name}_(early|late)\\M" $line]} {
            error "hand-off SDC: line [expr {$index + 1}] of $constraints sets a name that the arrivals take: $line"
        }
        if {[regexp "\\\$$name\\M" $line]} {
            error "hand-off SDC: line [expr {$index + 1}] of $constraints uses \$$name in a form this script does not rewrite: $line"
        }
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|::env\(} $line]} {
        error "hand-off SDC: line [expr {$index + 1}] of $constraints is not rewritten: $line"
    }
    lappend kept $line
}
if {$sourced != 1 || $propagated != 1 || $rewritten == 0} {
    error "hand-off SDC: $constraints has $sourced helper sources, $propagated propagation tests\
        and $rewritten port delays, not one, one and some"
}

# header with the figures that went in
set header [list "# Generated by scripts/handoff_sdc.tcl from $constraints" \
    "# and the final layout of $design with its $corner parasitics; for $mode mode at the $corner corner only." \
    "# Port budgets count from the clock arrival at a register near the mean (ns):"]
dict for {clock figures} $arrivals {
    lappend header [format "#   %-8s early %.4f  late %.4f  (register mean %.4f, at %s)" $clock \
        [dict get $figures early] [dict get $figures late] [dict get $figures mean] [dict get $figures pin]]
}
if {$graded} {
    lappend header "# Core clock period $::env(MWD_PERIOD_NS) ns, the grade's, as a number in place of MWD_PERIOD_NS."
}
lappend header ""
set channel [open $out.tmp w]
puts -nonewline $channel [join [concat $header $kept] \n]
close $channel
file rename -force $out.tmp $out
exit 0
