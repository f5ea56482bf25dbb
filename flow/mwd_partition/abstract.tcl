# mwd_partition: LEF abstract and the timing view of one corner (CORNER), for the top

source flow/mwd_partition/setup.tcl

# The view is written without input drivers; see the constraints.
set ::timing_view 1
set ::clock_tree_built 1
load_stage $results/final/$design.odb func
read_spef $results/final/${design}_$corner.spef

file mkdir $results/views
write_timing_model -library_name mwd_partition_$corner -cell_name mwd_partition \
    $results/views/mwd_partition_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/views/mwd_partition.lef
}
