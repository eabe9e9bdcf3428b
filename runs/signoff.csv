name,figure,value
sueca_tsu,bench_cmpl_to_disp_cycles,8
sueca_tsu,bench_cycles_per_desc,2.411
sueca_tsu,bench_cycles_per_desc_unlinked,1.581
sueca_tsu,bench_desc_to_ready_cycles,7
sueca_tsu,cell_area_um2,13015.2
sueca_tsu,core_area_um2,50104.2
sueca_tsu,die_area_um2,51842
sueca_tsu,excepted_endpoints,176
sueca_tsu,exceptions,14
sueca_tsu,hold_slack_ns,0.00958
sueca_tsu,max_delays_ns,11.176
sueca_tsu,period_ns,1.176
sueca_tsu,power_mw,116.376
sueca_tsu,setup_slack_ns,0.064535
sueca_tsu,synth_cells,82347
sueca_tsu,timed_endpoints,62496
sueca_tsu,wire_length_um,661586
sueca_tsu_eco,bench_cmpl_to_disp_cycles,8
sueca_tsu_eco,bench_cycles_per_desc,2.411
sueca_tsu_eco,bench_cycles_per_desc_unlinked,1.581
sueca_tsu_eco,bench_desc_to_ready_cycles,7
sueca_tsu_eco,cell_area_um2,13361.2
sueca_tsu_eco,core_area_um2,50104.2
sueca_tsu_eco,die_area_um2,51842
sueca_tsu_eco,excepted_endpoints,176
sueca_tsu_eco,exceptions,14
sueca_tsu_eco,hold_slack_ns,0.009834
sueca_tsu_eco,max_delays_ns,11.176
sueca_tsu_eco,period_ns,1.176
sueca_tsu_eco,power_mw,116.784
sueca_tsu_eco,setup_slack_ns,0.03665
sueca_tsu_eco,synth_cells,84943
sueca_tsu_eco,timed_endpoints,62496
sueca_tsu_eco,wire_length_um,668136
sueca_tsu_metal,bench_cmpl_to_disp_cycles,8
sueca_tsu_metal,bench_cycles_per_desc,2.411
sueca_tsu_metal,bench_cycles_per_desc_unlinked,1.581
sueca_tsu_metal,bench_desc_to_ready_cycles,7
sueca_tsu_metal,cell_area_um2,13361.2
sueca_tsu_metal,core_area_um2,50104.2
sueca_tsu_metal,die_area_um2,51842
sueca_tsu_metal,excepted_endpoints,178
sueca_tsu_metal,exceptions,14
sueca_tsu_metal,hold_slack_ns,0.009833
sueca_tsu_metal,max_delays_ns,11.176
sueca_tsu_metal,period_ns,1.176
sueca_tsu_metal,power_mw,116.793
sueca_tsu_metal,setup_slack_ns,0.036617
sueca_tsu_metal,synth_cells,84027
sueca_tsu_metal,timed_endpoints,62500
sueca_tsu_metal,wire_length_um,671698
