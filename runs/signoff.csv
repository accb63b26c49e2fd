name,figure,value
psu,bench_ue_cycles,12288
psu,cell_area_um2,18183.3
psu,core_area_um2,66074.2
psu,die_area_um2,66824.4
psu,excepted_endpoints,816
psu,exceptions,19
psu,hold_slack_ns,0.001574
psu,max_delays_ns,12.3612
psu,period_ns,0.8138
psu,power_mw,69.2903
psu,setup_slack_ns,0.012921
psu,synth_cells,90254
psu,timed_endpoints,247783
psu,wire_length_um,1.69758e+06
psu_eco,bench_ue_cycles,12288
psu_eco,cell_area_um2,18280.1
psu_eco,core_area_um2,66074.2
psu_eco,die_area_um2,66824.4
psu_eco,excepted_endpoints,816
psu_eco,exceptions,19
psu_eco,hold_slack_ns,0.001823
psu_eco,max_delays_ns,12.3617
psu_eco,period_ns,0.8138
psu_eco,power_mw,69.5561
psu_eco,setup_slack_ns,0.015287
psu_eco,synth_cells,91828
psu_eco,timed_endpoints,248525
psu_eco,wire_length_um,1.73262e+06
