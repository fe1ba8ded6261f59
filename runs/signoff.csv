name,figure,value
fse,bench_cycles,98428
fse,bench_frame_lead_rows,19
fse,bench_pixels_per_kcycle,2000
fse,cell_area_um2,817964
fse,core_area_um2,4.18219e+06
fse,die_area_um2,4.30398e+06
fse,excepted_endpoints,14940
fse,exceptions,13
fse,hold_slack_ns,0.162274
fse,max_delays_ns,9.09
fse,period_ns,9.09
fse,power_mw,163.383
fse,setup_slack_ns,0.746878
fse,synth_cells,54528
fse,timed_endpoints,83035
fse,wire_length_um,3.8336e+06
fse_eco,bench_cycles,98428
fse_eco,bench_frame_lead_rows,19
fse_eco,bench_pixels_per_kcycle,2000
fse_eco,cell_area_um2,820361
fse_eco,core_area_um2,4.18219e+06
fse_eco,die_area_um2,4.30398e+06
fse_eco,excepted_endpoints,14940
fse_eco,exceptions,13
fse_eco,frozen_cells_disturbed,271
fse_eco,hold_slack_ns,0.17041
fse_eco,max_delays_ns,9.09
fse_eco,period_ns,9.09
fse_eco,power_mw,164.666
fse_eco,setup_slack_ns,0.321059
fse_eco,synth_cells,54795
fse_eco,timed_endpoints,83035
fse_eco,wire_length_um,3.85074e+06
