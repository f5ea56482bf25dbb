# Final timing of one level (DESIGN_NAME) for its correlation with sign-off

source flow/$::env(DESIGN_NAME)/setup.tcl
set step $::env(CORRELATION_STEP)

proc need {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "correlation: $path is missing or empty"
    }
    return $path
}

# Extraction as sign-off makes it
# The database holds the cut resistances of setRC.tcl, so each cut layer
# takes the LEF's figure before extraction. The corners then differ only in
# the capacitance unit of the SPEF (1.12 pF slow, 0.88 pF fast).

if {$step eq "extract"} {
    read_db [need $results/final/$design.odb]
    set tech [ord::get_db_tech]
    set lef [open [need $platform/lef/sg13g2_tech.lef]]
    set layer ""
    set cuts {}
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer [$tech findLayer $name]
        } elseif {[regexp {^\s*END\s} $line]} {
            set layer ""
        } elseif {$layer ne "" && $layer ne "NULL" && [$layer getType] eq "CUT"
                  && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set cuts [$layer getName] $ohms
        }
    }
    close $lef
    foreach name {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
        if {![dict exists $cuts $name]} {
            error "correlation: no resistance for cut layer $name in the technology LEF"
        }
    }
    dict for {name ohms} $cuts {
        puts "cut $name: [[$tech findLayer $name] getResistance] ohm in the database, $ohms in the LEF"
        [$tech findLayer $name] setResistance $ohms
    }

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file [need $platform/rcx_patterns.rules]
    set prefix $::env(CORRELATION_PREFIX)
    file mkdir [file dirname $prefix]
    write_spef $prefix.spef

    set in [open [need $prefix.spef]]
    set text [read $in]
    close $in
    foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
        if {[regsub -all -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
            error "correlation: $prefix.spef has no single '*C_UNIT 1 PF' line"
        }
        set out [open ${prefix}_$corner.spef.tmp w]
        puts -nonewline $out $scaled
        close $out
        file rename -force ${prefix}_$corner.spef.tmp ${prefix}_$corner.spef
    }
    exit 0
}

if {$step ni {time loads}} {
    error "correlation: unknown step '$step'"
}

# Timing as the flow's final reports make it

set ::clock_tree_built 1
load_stage [need $results/final/$design.odb] $::env(MODE)
read_spef [need $::env(CORRELATION_SPEF)]

# Loads and slews of every net with one driver
# Each line holds the net, its driving cell, capacitance (pF), driver slew
# and worst load slew (ns).
if {$step eq "loads"} {
    set out_file $::env(CORRELATION_OUT)
    file mkdir [file dirname $out_file]
    set out [open $out_file.tmp w]
    puts $out "spef\t$::env(CORRELATION_SPEF)"
    foreach net [get_nets *] {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            continue
        }
        set driver [lindex $drivers 0]
        set worst 0.0
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set slew [get_property $load slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
        puts $out [join [list [get_full_name $net] [get_property [get_property $driver instance] ref_name] \
            [get_property $net capacitance] [get_property $driver slew_max] $worst] \t]
    }
    close $out
    file rename -force $out_file.tmp $out_file
    exit 0
}

# The worst path to each endpoint in each path group, with the check it ends
# in. The file is renamed into place last, so a run cut short leaves none.
set out_file $::env(CORRELATION_OUT)
file mkdir [file dirname $out_file]
set out [open $out_file.tmp w]
puts $out "design\t$design"
puts $out "mode\t$::env(MODE)"
puts $out "corner\t$corner"
puts $out "spef\t$::env(CORRELATION_SPEF)"
foreach delay {max min} {
    set count 0
    foreach end [find_timing_paths -path_delay $delay -sort_by_slack \
                     -group_path_count 10000000 -endpoint_path_count 1] {
        puts $out [join [list end $delay [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] \
            [get_full_name [$end pin]] [get_full_name [$end startpoint]]] \t]
        incr count
    }
    puts $out "worst\t$delay\t[format %.6f [worst_slack -$delay]]\t$count"
}
close $out
file rename -force $out_file.tmp $out_file
