# Reports a saved stage in another mode: DESIGN_NAME, STAGE and MODE name it

source flow/$::env(DESIGN_NAME)/setup.tcl
set stage $::env(STAGE)
if {$stage in {clock route eco final}} {
    set ::clock_tree_built 1
}
load_stage $results/$stage/$design.odb $::env(MODE)

# The final stage is timed on its extracted wires, one corner a session,
# because several corners in one session mix their clock latencies.
if {$stage eq "final"} {
    read_spef $results/final/${design}_$corner.spef
}
report_stage $stage $::env(MODE)
