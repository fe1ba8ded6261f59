name,figure,value
fse,bench_cycles,98428
fse,bench_frame_lead_rows,19
fse,bench_pixels_per_kcycle,2000
fse,cell_area_um2,812589
fse,core_area_um2,4.18219e+06
fse,die_area_um2,4.30398e+06
fse,excepted_endpoints,14940
fse,exceptions,13
fse,hold_slack_ns,0.167499
fse,max_delays_ns,9.09
fse,period_ns,9.09
fse,power_mw,161.657
fse,setup_slack_ns,0.24599
fse,synth_cells,54528
fse,timed_endpoints,83035
fse,wire_length_um,3.89886e+06
fse_eco,bench_cycles,98428
fse_eco,bench_frame_lead_rows,19
fse_eco,bench_pixels_per_kcycle,2000
fse_eco,cell_area_um2,814586
fse_eco,core_area_um2,4.18219e+06
fse_eco,die_area_um2,4.30398e+06
fse_eco,excepted_endpoints,14940
fse_eco,exceptions,13
fse_eco,frozen_cells_disturbed,249
fse_eco,hold_slack_ns,0.17219
fse_eco,max_delays_ns,9.09
fse_eco,period_ns,9.09
fse_eco,power_mw,162.868
fse_eco,setup_slack_ns,0.264668
fse_eco,synth_cells,54795
fse_eco,timed_endpoints,83035
fse_eco,wire_length_um,3.91087e+06
fse_fast,bench_cycles,98428
fse_fast,bench_frame_lead_rows,19
fse_fast,bench_pixels_per_kcycle,2000
fse_fast,cell_area_um2,793919
fse_fast,core_area_um2,4.18219e+06
fse_fast,die_area_um2,4.30398e+06
fse_fast,excepted_endpoints,14139
fse_fast,exceptions,13
fse_fast,hold_slack_ns,0.200235
fse_fast,max_delays_ns,8.33
fse_fast,period_ns,8.33
fse_fast,power_mw,161.898
fse_fast,setup_slack_ns,0.218972
fse_fast,synth_cells,58042
fse_fast,timed_endpoints,69026
fse_fast,wire_length_um,3.77051e+06
