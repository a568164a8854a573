name,figure,value
ipe_tile,bench_recompute_cycles,40
ipe_tile,cell_area_um2,3309.75
ipe_tile,core_area_um2,4924.77
ipe_tile,die_area_um2,5087.37
ipe_tile,excepted_endpoints,6
ipe_tile,exceptions,4
ipe_tile,hold_slack_ns,0.006076
ipe_tile,period_ns,1
ipe_tile,power_mw,7.99631
ipe_tile,setup_slack_ns,0.009383
ipe_tile,synth_cells,21168
ipe_tile,timed_endpoints,12500
ipe_tile,wire_length_um,129788
ipe_top,bench_recompute_cycles,40
ipe_top,cell_area_um2,7827.59
ipe_top,core_area_um2,116657
ipe_top,die_area_um2,116939
ipe_top,excepted_endpoints,339
ipe_top,exceptions,24
ipe_top,hold_slack_ns,0.005544
ipe_top,max_delays_ns,1
ipe_top,period_ns,1
ipe_top,power_mw,167.923
ipe_top,setup_slack_ns,0.019769
ipe_top,synth_cells,43588
ipe_top,timed_endpoints,56496
ipe_top,wire_length_um,552993
