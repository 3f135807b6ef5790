name,figure,value
mayfly_tsi,bench_ds0_per_frame,2016
mayfly_tsi,cell_area_um2,493237
mayfly_tsi,core_area_um2,2.15842e+06
mayfly_tsi,die_area_um2,4.80486e+06
mayfly_tsi,excepted_endpoints,9116
mayfly_tsi,exceptions,25
mayfly_tsi,hold_slack_ns,0.046941
mayfly_tsi,max_delays_ns,108.587
mayfly_tsi,period_ns,8.5734
mayfly_tsi,power_mw,31.4032
mayfly_tsi,setup_slack_ns,0.05312
mayfly_tsi,synth_cells,21032
mayfly_tsi,timed_endpoints,42239
mayfly_tsi,wire_length_um,1.70714e+06
mayfly_tsi_clear,bench_ds0_per_frame,2016
mayfly_tsi_clear,cell_area_um2,485416
mayfly_tsi_clear,core_area_um2,2.15842e+06
mayfly_tsi_clear,die_area_um2,4.80486e+06
mayfly_tsi_clear,excepted_endpoints,8966
mayfly_tsi_clear,exceptions,25
mayfly_tsi_clear,hold_slack_ns,0.045505
mayfly_tsi_clear,max_delays_ns,108.587
mayfly_tsi_clear,period_ns,8.5734
mayfly_tsi_clear,power_mw,30.6256
mayfly_tsi_clear,setup_slack_ns,0.162126
mayfly_tsi_clear,synth_cells,21043
mayfly_tsi_clear,timed_endpoints,42014
mayfly_tsi_clear,wire_length_um,1.71648e+06
