name,figure,value
mayfly_tsi,bench_ds0_per_frame,2016
mayfly_tsi,cell_area_um2,485416
mayfly_tsi,core_area_um2,2.15842e+06
mayfly_tsi,die_area_um2,4.80486e+06
mayfly_tsi,excepted_endpoints,8966
mayfly_tsi,exceptions,25
mayfly_tsi,hold_slack_ns,0.045505
mayfly_tsi,max_delays_ns,108.587
mayfly_tsi,period_ns,8.5734
mayfly_tsi,power_mw,30.6248
mayfly_tsi,setup_slack_ns,0.187693
mayfly_tsi,synth_cells,20919
mayfly_tsi,timed_endpoints,42014
mayfly_tsi,wire_length_um,1.7146e+06
mayfly_tsi_lomf,bench_ds0_per_frame,2016
mayfly_tsi_lomf,cell_area_um2,501734
mayfly_tsi_lomf,core_area_um2,2.15842e+06
mayfly_tsi_lomf,die_area_um2,4.80486e+06
mayfly_tsi_lomf,excepted_endpoints,8286
mayfly_tsi_lomf,exceptions,25
mayfly_tsi_lomf,hold_slack_ns,0.052581
mayfly_tsi_lomf,max_delays_ns,108.587
mayfly_tsi_lomf,period_ns,8.5734
mayfly_tsi_lomf,power_mw,48.6088
mayfly_tsi_lomf,setup_slack_ns,0.124041
mayfly_tsi_lomf,synth_cells,23456
mayfly_tsi_lomf,timed_endpoints,40642
mayfly_tsi_lomf,wire_length_um,1.75931e+06
