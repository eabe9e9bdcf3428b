name,figure,value
sueca_tsu,bench_cmpl_to_disp_cycles,8
sueca_tsu,bench_cycles_per_desc,2.443
sueca_tsu,bench_cycles_per_desc_unlinked,1.555
sueca_tsu,bench_desc_to_ready_cycles,7
sueca_tsu,cell_area_um2,13875.3
sueca_tsu,core_area_um2,50104.2
sueca_tsu,die_area_um2,51842
sueca_tsu,excepted_endpoints,180
sueca_tsu,exceptions,14
sueca_tsu,hold_slack_ns,0.010546
sueca_tsu,max_delays_ns,11.176
sueca_tsu,period_ns,1.176
sueca_tsu,power_mw,117.686
sueca_tsu,setup_slack_ns,0
sueca_tsu,synth_cells,88483
sueca_tsu,timed_endpoints,65202
sueca_tsu,wire_length_um,750016
sueca_tsu_eco,bench_cmpl_to_disp_cycles,8
sueca_tsu_eco,bench_cycles_per_desc,2.443
sueca_tsu_eco,bench_cycles_per_desc_unlinked,1.555
sueca_tsu_eco,bench_desc_to_ready_cycles,7
sueca_tsu_eco,cell_area_um2,14140.4
sueca_tsu_eco,core_area_um2,50104.2
sueca_tsu_eco,die_area_um2,51842
sueca_tsu_eco,excepted_endpoints,180
sueca_tsu_eco,exceptions,14
sueca_tsu_eco,hold_slack_ns,0.010608
sueca_tsu_eco,max_delays_ns,11.176
sueca_tsu_eco,period_ns,1.176
sueca_tsu_eco,power_mw,118.104
sueca_tsu_eco,setup_slack_ns,0
sueca_tsu_eco,synth_cells,90193
sueca_tsu_eco,timed_endpoints,65202
sueca_tsu_eco,wire_length_um,755049
sueca_tsu_metal,bench_cmpl_to_disp_cycles,8
sueca_tsu_metal,bench_cycles_per_desc,2.443
sueca_tsu_metal,bench_cycles_per_desc_unlinked,1.555
sueca_tsu_metal,bench_desc_to_ready_cycles,7
sueca_tsu_metal,cell_area_um2,14140.4
sueca_tsu_metal,core_area_um2,50104.2
sueca_tsu_metal,die_area_um2,51842
sueca_tsu_metal,excepted_endpoints,182
sueca_tsu_metal,exceptions,14
sueca_tsu_metal,hold_slack_ns,0.010608
sueca_tsu_metal,max_delays_ns,11.176
sueca_tsu_metal,period_ns,1.176
sueca_tsu_metal,power_mw,118.11
sueca_tsu_metal,setup_slack_ns,0
sueca_tsu_metal,synth_cells,89350
sueca_tsu_metal,timed_endpoints,65206
sueca_tsu_metal,wire_length_um,757502
