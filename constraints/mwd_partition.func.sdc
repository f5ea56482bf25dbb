# mwd_partition, functional mode

# grade
# The layout is built at the 133.33 MHz grade's 7.5 ns. Each sign-off
# configuration sets MWD_PERIOD_NS to its grade's period (8.333 for 120 MHz).
if {[info exists ::env(MWD_PERIOD_NS)]} {
    set period $::env(MWD_PERIOD_NS)
} else {
    set period 7.5
}

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls are low in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# The timing view is written without input drivers, because the model would
# otherwise add the clock driver to every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# port budgets
# The inputs come from top registers on the spine and the outputs feed top
# registers. Each crossing gets at least 40% of the period outside, and more
# where the top's own paths take more at 7.5 ns: the lane data, join_gap and
# out_ready arrive from the far end of the spine, and the records and
# req_ready pass the merge's arbitration or the crossbar's before a top
# register. Those budgets are the top's paths with 0.1 to 0.25 ns to spare
# (Ketch-MWD constraints, partition port budgets).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set floor [expr {0.4 * $period}]

# requests from the crossbar and raster state from the window hash
set_input_delay {*}$outside -max [expr {max($floor, 3.4)}] [get_ports {lane0_data[*] lane1_data[*]}]
set_input_delay {*}$outside -max [expr {max($floor, 3.3)}] [get_ports {join_gap[*]}]
set_input_delay {*}$outside -max $floor [get_ports {lane0_valid lane1_valid raster_y[*] close_rows[*]}]
set requests [get_ports {lane0_valid lane0_data[*] lane1_valid lane1_data[*]
    raster_y[*] close_rows[*] join_gap[*]}]
set_input_delay {*}$outside -min 0.0 $requests
set_output_delay {*}$outside -max [expr {max($floor, 5.6)}] [get_ports req_ready]
set_output_delay {*}$outside -min 0.0 [get_ports req_ready]

# closed records and drop events to the merge and the counters
set_output_delay {*}$outside -max [expr {max($floor, 5.9)}] [get_ports out_valid]
set_output_delay {*}$outside -max [expr {max($floor, 4.2)}] [get_ports out_end]
set_output_delay {*}$outside -max [expr {max($floor, 3.5)}] [get_ports {out_data[*]}]
set_output_delay {*}$outside -max [expr {max($floor, 5.3)}] [get_ports {insert_drop[*]}]
set_output_delay {*}$outside -max [expr {max($floor, 3.9)}] [get_ports candidate_drop]
set records [get_ports {out_valid out_end out_data[*] insert_drop[*] candidate_drop}]
set_output_delay {*}$outside -min 0.0 $records
set_input_delay {*}$outside -max [expr {max($floor, 3.4)}] [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]

# reset, synchronized at the top, and test
set controls [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $floor $controls
set_input_delay {*}$outside -min 0.0 $controls
set_output_delay {*}$outside -max $floor [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
