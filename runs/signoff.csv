name,figure,value
barreleye_rc,bench_add_interval_cycles,66
barreleye_rc,bench_adds_per_frame,260
barreleye_rc,bench_busy_end_ns,134810
barreleye_rc,bench_busy_start_ns,9806.19
barreleye_rc,bench_idle_end_ns,273485
barreleye_rc,bench_idle_start_ns,147035
barreleye_rc,cell_area_um2,1.20556e+06
barreleye_rc,core_area_um2,3.0616e+06
barreleye_rc,die_area_um2,3.13767e+06
barreleye_rc,excepted_endpoints,2722
barreleye_rc,exceptions,12
barreleye_rc,hold_slack_ns,0.047528
barreleye_rc,max_delays_ns,7
barreleye_rc,period_ns,7.233
barreleye_rc,power_mw,53.1917
barreleye_rc,setup_slack_ns,-0.31832
barreleye_rc,synth_cells,50637
barreleye_rc,timed_endpoints,37658
barreleye_rc,wire_length_um,6.14224e+06
barreleye_rc_eco,bench_add_interval_cycles,66
barreleye_rc_eco,bench_adds_per_frame,260
barreleye_rc_eco,bench_busy_end_ns,134810
barreleye_rc_eco,bench_busy_start_ns,9806.19
barreleye_rc_eco,bench_idle_end_ns,273485
barreleye_rc_eco,bench_idle_start_ns,147035
barreleye_rc_eco,cell_area_um2,1.19736e+06
barreleye_rc_eco,core_area_um2,3.0616e+06
barreleye_rc_eco,die_area_um2,3.13767e+06
barreleye_rc_eco,eco_cells_changed,180
barreleye_rc_eco,excepted_endpoints,2746
barreleye_rc_eco,exceptions,12
barreleye_rc_eco,hold_slack_ns,0.045378
barreleye_rc_eco,max_delays_ns,7
barreleye_rc_eco,period_ns,7.233
barreleye_rc_eco,power_mw,55.9831
barreleye_rc_eco,setup_slack_ns,-1.93055
barreleye_rc_eco,synth_cells,50583
barreleye_rc_eco,timed_endpoints,37710
barreleye_rc_eco,wire_length_um,6.21261e+06
