name,figure,value
ipe_tile,bench_recompute_cycles,40
ipe_tile,cell_area_um2,3309.95
ipe_tile,core_area_um2,4924.77
ipe_tile,die_area_um2,5087.37
ipe_tile,excepted_endpoints,6
ipe_tile,exceptions,5
ipe_tile,hold_slack_ns,0.006
ipe_tile,period_ns,1
ipe_tile,power_mw,7.99704
ipe_tile,setup_slack_ns,0.007289
ipe_tile,synth_cells,21168
ipe_tile,timed_endpoints,12484
ipe_tile,wire_length_um,129836
ipe_top,bench_recompute_cycles,40
ipe_top,cell_area_um2,7823.13
ipe_top,core_area_um2,116657
ipe_top,die_area_um2,116939
ipe_top,excepted_endpoints,339
ipe_top,exceptions,25
ipe_top,hold_slack_ns,0.002883
ipe_top,max_delays_ns,1
ipe_top,period_ns,1
ipe_top,power_mw,167.831
ipe_top,setup_slack_ns,0.01883
ipe_top,synth_cells,44543
ipe_top,timed_endpoints,56165
ipe_top,wire_length_um,558482
