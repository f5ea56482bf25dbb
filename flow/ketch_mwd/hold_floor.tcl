# Hold floor of the top on its routed ECO database, in a session that loads
# the fast corner alone (CORNER=fast).
#
# The ECO's rounds load the slow and the fast corner together, and with both
# loaded the timer mixes their clock latencies: on the final database of
# ef7338d the two-corner session read pix_tdata[30] -> skid[12] at
# +0.127 ns and the worst hold at +0.120 ns, the fast corner alone +0.098 ns,
# and sign-off +0.089 ns. So the ECO's floor of 0.12 ns was met on the
# mixed reading and not on the fast corner's own. This stage reads the fast
# corner alone, as the final reports and sign-off do, and puts one buffer
# ahead of each register data pin under the floor whose setup has room.
# It changes only those nets; the scan modes' hold rounds ran before it.
#
# First it reads clk_ctl's earliest register against clk's at the fast corner
# alone. The ECO places clk_ctl's chain on estimates of the fast corner from
# its two-corner session, which put clk_ctl 3 ps ahead of clk's earliest
# register on the layout of the clock trim's first run, outside the
# specification's clk_ctl target. Where it is ahead, one chain buffer takes
# the chain's fine step (clock_balance.tcl), about 0.010 ns at fast and
# 0.025 ns at slow.

source flow/$::env(DESIGN_NAME)/setup.tcl
set ::clock_tree_built 1
if {$corner ne "fast"} {
    error "hold floor: the session's corner is $corner, not fast"
}
load_stage $results/eco/$design.odb func

extract_corners $results/eco/floor
read_spef $results/eco/floor_fast.spef
utl::info FLW 94 "Hold floor at the fast corner alone: worst hold [format %.3f [worst_slack -min]] ns, setup [format %.3f [worst_slack -max]] ns"

remove_fillers
global_route -start_incremental
source flow/ketch_mwd/clock_balance.tcl
set early_control [earliest [register_pins clk_ctl flop]]
set early_clock [earliest [register_pins clk flop]]
set upsized 0
if {$early_control < $early_clock} {
    set upsized [upsize_control_chain]
}
utl::info FLW 117 "Hold floor: clk_ctl's earliest register at [format %.3f $early_control] ns against clk's [format %.3f $early_clock] ns at the fast corner, $upsized chain buffers upsized."
# Only a data pin of a standard-cell register takes a buffer: a buffer
# ahead of a port or a partition pin would move that port's or pin's timing
# rather than a register's. Every endpoint that is left is listed. On the
# layout of 713fba7 all 14 endpoints under the floor were register pins.
set block [ord::get_db_block]
set count 0
set skipped 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_floor \
                  -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [format %.3f [get_property $path slack]]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        utl::info FLW 96 "Hold floor: $name ($slack ns) is a port, left as it is."
        incr skipped
        continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$iterm getSigType] ne "SIGNAL"} {
        utl::info FLW 96 "Hold floor: $name ($slack ns) is not a register's data pin, left as it is."
        incr skipped
        continue
    }
    if {[get_property $pin slack_max] < 1.0} {
        utl::info FLW 96 "Hold floor: $name ($slack ns) has under 1 ns of setup, left as it is."
        incr skipped
        continue
    }
    utl::info FLW 97 "Hold floor: a buffer ahead of $name ($slack ns)."
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -buffer_name hold -net_name hold
    incr count
}
utl::info FLW 95 "Hold floor at the fast corner alone: $count buffers ahead of register pins under [format %.3f $hold_floor] ns, $skipped endpoints left."

detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $route_top_layer
finish_routed_change $results/eco/$design.odb
