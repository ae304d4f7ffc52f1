name,figure,value
rsu_slice,bench_sustained_pct,100
rsu_slice,cell_area_um2,4841.22
rsu_slice,core_area_um2,19102.1
rsu_slice,die_area_um2,20343.2
rsu_slice,excepted_endpoints,0
rsu_slice,exceptions,2
rsu_slice,hold_slack_ns,0.010906
rsu_slice,period_ns,1
rsu_slice,power_mw,58.4909
rsu_slice,setup_slack_ns,0.013938
rsu_slice,synth_cells,28215
rsu_slice,timed_endpoints,26440
rsu_slice,wire_length_um,205974
rsu_top,bench_sustained_pct,100
rsu_top,cell_area_um2,6460.92
rsu_top,core_area_um2,140520
rsu_top,die_area_um2,142146
rsu_top,excepted_endpoints,542
rsu_top,exceptions,16
rsu_top,hold_slack_ns,0.010014
rsu_top,max_delays_ns,1
rsu_top,period_ns,1
rsu_top,power_mw,291.532
rsu_top,setup_slack_ns,0.016016
rsu_top,synth_cells,27401
rsu_top,timed_endpoints,40646
rsu_top,wire_length_um,547329
