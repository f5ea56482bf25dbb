# Timing view of one level in one mode (MODE, func or shift) at one corner (CORNER), for the chip

# The top reads the partition by its view of the same mode and corner,
# which BLOCK_DIR holds under the functional view's name. A functional
# view is timed at the grade that MWD_PERIOD_NS names.

set design $::env(DESIGN_NAME)
set mode $::env(MODE)
source flow/$design/setup.tcl

if {$mode ni {func shift}} {
    error "timing view: MODE is func or shift, not '$mode'"
}
set spef $results/final/${design}_$corner.spef
if {![file isfile $spef]} {
    error "timing view: $spef is missing"
}
set folder $::env(VIEW_DIR)
file mkdir $folder
set name [expr {$mode eq "func" ? $design : "${design}_shift"}]

# constraints without input drivers
# The model would otherwise add the clock driver to every arc.
set source [open constraints/$design.$mode.sdc]
set kept {}
set dropped 0
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
close $source
if {$dropped == 0} {
    error "timing view: no set_driving_cell line in constraints/$design.$mode.sdc"
}
set sdc $folder/${name}_$corner.sdc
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

write_timing_model -library_name ${name}_$corner -cell_name $design $folder/${name}_$corner.lib
