# Global route, antennas, detailed route and fill of one level (DESIGN_NAME)

source flow/$::env(DESIGN_NAME)/setup.tcl

# The port budgets count from the clock's mean arrival, which needs the built tree.
set ::clock_tree_built 1
load_stage $results/clock/$design.odb func

# level's own work ahead of routing
if {[llength [info procs before_global_route]]} {
    before_global_route
}

routing_adjustments
global_route -congestion_report_file $results/route/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
repair_antennas -iterations 5 -ratio_margin 30
check_antennas

repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $results/route/drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer $route_top_layer -verbose 1

# The margin of the repair on the global routes reaches only the nets that
# need a diode there. The rest are left to the router, whose own cure keeps
# to the kit's ratios with no margin, so we repair the detailed wires again
# and route what changed. The repair aims 15% under the limits to keep the
# 10% that the margin check asks for, and its result counts diodes but not
# jumpers, so the route follows it every time.
repair_antennas -ratio_margin 15
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $route_top_layer -verbose 0
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas

write_db $results/route/$design.odb
