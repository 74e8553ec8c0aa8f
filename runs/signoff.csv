name,figure,value
acq_lane,bench_datapaths,8
acq_lane,bench_est_cycles,20023
acq_lane,bench_sweep_cycles,57998
acq_lane,cell_area_um2,359772
acq_lane,core_area_um2,1.00394e+06
acq_lane,die_area_um2,1.0191e+06
acq_lane,excepted_endpoints,0
acq_lane,exceptions,3
acq_lane,hold_slack_ns,0.125897
acq_lane,period_ns,8.695
acq_lane,power_mw,22.5127
acq_lane,setup_slack_ns,0.489067
acq_lane,sweep_work,463984
acq_lane,synth_cells,18923
acq_lane,timed_endpoints,11440
acq_lane,wire_length_um,899446
