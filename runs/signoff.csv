name,figure,value
ketch_mwd,bench_frame_cycles,20481
ketch_mwd,bench_idle_end_ns,227995
ketch_mwd,bench_idle_start_ns,61281
ketch_mwd,bench_sustained_end_ns,345815
ketch_mwd,bench_sustained_start_ns,175155
ketch_mwd,bench_wide_dots_frame_cycles,46081
ketch_mwd,bench_wide_dots_stall_cycles,0
ketch_mwd,bench_wide_stripes_frame_cycles,46081
ketch_mwd,bench_wide_stripes_stall_cycles,0
ketch_mwd,bench_wide_text_frame_cycles,92161
ketch_mwd,bench_wide_text_stall_cycles,0
ketch_mwd,cell_area_um2,674520
ketch_mwd,core_area_um2,7.25955e+06
ketch_mwd,die_area_um2,7.49529e+06
ketch_mwd,excepted_endpoints,8
ketch_mwd,exceptions,7
ketch_mwd,hold_slack_ns,0.116883
ketch_mwd,max_delays_ns,2
ketch_mwd,period_ns,8.333
ketch_mwd,power_mw,75.7047
ketch_mwd,setup_slack_ns,0.595739
ketch_mwd,synth_cells,24214
ketch_mwd,timed_endpoints,67989
ketch_mwd,wire_length_um,3.09749e+06
ketch_mwd_133,bench_frame_cycles,20481
ketch_mwd_133,bench_idle_end_ns,205204
ketch_mwd_133,bench_idle_start_ns,55155
ketch_mwd_133,bench_sustained_end_ns,311246
ketch_mwd_133,bench_sustained_start_ns,157646
ketch_mwd_133,bench_wide_dots_frame_cycles,46081
ketch_mwd_133,bench_wide_dots_stall_cycles,0
ketch_mwd_133,bench_wide_stripes_frame_cycles,46081
ketch_mwd_133,bench_wide_stripes_stall_cycles,0
ketch_mwd_133,bench_wide_text_frame_cycles,92161
ketch_mwd_133,bench_wide_text_stall_cycles,0
ketch_mwd_133,cell_area_um2,674520
ketch_mwd_133,core_area_um2,7.25955e+06
ketch_mwd_133,die_area_um2,7.49529e+06
ketch_mwd_133,excepted_endpoints,8
ketch_mwd_133,exceptions,7
ketch_mwd_133,hold_slack_ns,0.116883
ketch_mwd_133,max_delays_ns,2
ketch_mwd_133,period_ns,7.5
ketch_mwd_133,power_mw,84.1095
ketch_mwd_133,setup_slack_ns,0.152312
ketch_mwd_133,synth_cells,24214
ketch_mwd_133,timed_endpoints,67989
ketch_mwd_133,wire_length_um,3.09749e+06
ketch_mwd_eco,bench_frame_cycles,20481
ketch_mwd_eco,bench_idle_end_ns,227995
ketch_mwd_eco,bench_idle_start_ns,61281
ketch_mwd_eco,bench_sustained_end_ns,345815
ketch_mwd_eco,bench_sustained_start_ns,175155
ketch_mwd_eco,bench_wide_dots_frame_cycles,46081
ketch_mwd_eco,bench_wide_dots_stall_cycles,0
ketch_mwd_eco,bench_wide_stripes_frame_cycles,46081
ketch_mwd_eco,bench_wide_stripes_stall_cycles,0
ketch_mwd_eco,bench_wide_text_frame_cycles,92161
ketch_mwd_eco,bench_wide_text_stall_cycles,0
ketch_mwd_eco,cell_area_um2,721972
ketch_mwd_eco,core_area_um2,7.25955e+06
ketch_mwd_eco,die_area_um2,7.49529e+06
ketch_mwd_eco,excepted_endpoints,10
ketch_mwd_eco,exceptions,7
ketch_mwd_eco,hold_slack_ns,0.081426
ketch_mwd_eco,max_delays_ns,2
ketch_mwd_eco,period_ns,8.333
ketch_mwd_eco,power_mw,105.189
ketch_mwd_eco,setup_slack_ns,0.399743
ketch_mwd_eco,synth_cells,30914
ketch_mwd_eco,timed_endpoints,67223
ketch_mwd_eco,wire_length_um,3.53691e+06
mwd_partition,bench_frame_cycles,20481
mwd_partition,bench_idle_end_ns,227995
mwd_partition,bench_idle_start_ns,61281
mwd_partition,bench_sustained_end_ns,345815
mwd_partition,bench_sustained_start_ns,175155
mwd_partition,cell_area_um2,368947
mwd_partition,core_area_um2,974411
mwd_partition,die_area_um2,993724
mwd_partition,excepted_endpoints,0
mwd_partition,exceptions,5
mwd_partition,hold_slack_ns,0.117566
mwd_partition,period_ns,8.333
mwd_partition,power_mw,5.38196
mwd_partition,setup_slack_ns,1.27415
mwd_partition,synth_cells,13165
mwd_partition,timed_endpoints,37606
mwd_partition,wire_length_um,1.0931e+06
mwd_partition_133,bench_frame_cycles,20481
mwd_partition_133,bench_idle_end_ns,205204
mwd_partition_133,bench_idle_start_ns,55155
mwd_partition_133,bench_sustained_end_ns,311246
mwd_partition_133,bench_sustained_start_ns,157646
mwd_partition_133,cell_area_um2,368947
mwd_partition_133,core_area_um2,974411
mwd_partition_133,die_area_um2,993724
mwd_partition_133,excepted_endpoints,0
mwd_partition_133,exceptions,5
mwd_partition_133,hold_slack_ns,0.117566
mwd_partition_133,period_ns,7.5
mwd_partition_133,power_mw,5.97912
mwd_partition_133,setup_slack_ns,0.752645
mwd_partition_133,synth_cells,13165
mwd_partition_133,timed_endpoints,37606
mwd_partition_133,wire_length_um,1.0931e+06
