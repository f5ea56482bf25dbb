# Reports a saved stage in another mode: DESIGN_NAME, STAGE and MODE name it

source flow/$::env(DESIGN_NAME)/setup.tcl
load_stage $results/$::env(STAGE)/$design.odb $::env(MODE)
report_stage $::env(STAGE) $::env(MODE)
