# ketch_mwd: LEF abstract and the timing view of one corner (CORNER), for the chip

source flow/ketch_mwd/setup.tcl

set spef $results/final/${design}_$corner.spef
if {![file isfile $spef]} {
    error "abstract: $spef is missing"
}

# constraints without input drivers
# The model would otherwise add the clock driver to every arc. The top's
# SDC sets its drivers in every case, so a run-time copy without those
# lines is read in its place.
file mkdir $results/views
set source [open constraints/$design.func.sdc]
set text [read $source]
close $source
set kept {}
set dropped 0
foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped == 0} {
    utl::warn FLW 50 "No set_driving_cell line in constraints/$design.func.sdc."
}
set sdc $results/views/${design}_$corner.func.sdc
set copy [open $sdc w]
puts -nonewline $copy [join $kept \n]
close $copy

# final database on its corner's parasitics
set ::timing_view 1
set ::clock_tree_built 1
read_db $results/final/$design.odb
block_settings
read_sdc $sdc
read_spef $spef

write_timing_model -library_name ${design}_$corner -cell_name $design \
    $results/views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
}
