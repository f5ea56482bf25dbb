# Final database, netlists, parasitics and reports of one level (DESIGN_NAME)

source flow/$::env(DESIGN_NAME)/setup.tcl
set ::clock_tree_built 1
load_stage $results/eco/$design.odb func

# The DEF goes out ahead of extraction, which drops the router's patches.
file mkdir $results/final
write_db $results/final/$design.odb
write_def $results/final/$design.def
write_verilog $results/final/$design.v
write_verilog -include_pwr_gnd $results/final/${design}_pg.v

extract_corners $results/final/$design
