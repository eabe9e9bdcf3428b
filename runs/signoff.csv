name,figure,value
sueca_tsu,bench_cmpl_to_disp_cycles,8
sueca_tsu,bench_cycles_per_desc,2.959
sueca_tsu,bench_desc_to_ready_cycles,7
sueca_tsu,cell_area_um2,11385.6
sueca_tsu,core_area_um2,50104.2
sueca_tsu,die_area_um2,51842
sueca_tsu,excepted_endpoints,188
sueca_tsu,exceptions,14
sueca_tsu,hold_slack_ns,0.007968
sueca_tsu,max_delays_ns,11.176
sueca_tsu,period_ns,1.176
sueca_tsu,power_mw,111.537
sueca_tsu,setup_slack_ns,0.067498
sueca_tsu,synth_cells,68041
sueca_tsu,timed_endpoints,55220
sueca_tsu,wire_length_um,553926
