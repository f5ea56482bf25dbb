# Shortest functional path through each hold buffer of a routed level, at one corner (CORNER)

# Repair names its hold buffers holdN. Each row gives the clocks at the
# start and the end of the path with the least hold slack through the
# buffer, which scripts/hold_buffers.py uses to find the paths between
# clocks. A buffer on no timed path gets a row of dashes.

set design $::env(DESIGN_NAME)
set out $::env(HOLD_PATHS)
file delete $out

source flow/$design/setup.tcl

foreach path [list $results/final/$design.odb $results/final/${design}_$corner.spef] {
    if {![file isfile $path] || [file size $path] == 0} {
        error "hold paths: $path is missing or empty"
    }
}
set ::clock_tree_built 1
load_stage $results/final/$design.odb func
read_spef $results/final/${design}_$corner.spef

proc clock_name {path_end side} {
    set clock [get_property $path_end ${side}_clock]
    expr {$clock eq "" ? "-" : [get_full_name $clock]}
}

set channel [open $out.tmp w]
puts $channel [join {buffer start_clock end_clock slack_ns startpoint endpoint} \t]
set count 0
foreach cell [get_cells -quiet hold*] {
    set name [get_full_name $cell]
    if {![regexp {^hold[0-9]+$} $name]} {
        continue
    }
    incr count
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set path_end [lindex [find_timing_paths -through $output -path_delay min -group_path_count 1] 0]
    if {$path_end eq ""} {
        puts $channel [join [list $name - - - - -] \t]
        continue
    }
    puts $channel [join [list $name [clock_name $path_end startpoint] [clock_name $path_end endpoint] \
        [format %.4f [expr {[$path_end slack] * 1e9}]] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]] \t]
}
close $channel
file rename -force $out.tmp $out
utl::info FLW 90 "Hold paths of $count buffers at the $corner corner."
