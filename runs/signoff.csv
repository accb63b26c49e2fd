name,figure,value
psu,bench_ue_cycles,12288
psu,cell_area_um2,17696.8
psu,core_area_um2,66074.2
psu,die_area_um2,66824.4
psu,excepted_endpoints,816
psu,exceptions,19
psu,hold_slack_ns,0.00159
psu,max_delays_ns,12.3569
psu,period_ns,0.8138
psu,power_mw,68.6694
psu,setup_slack_ns,0.003762
psu,synth_cells,90254
psu,timed_endpoints,247783
psu,wire_length_um,1.68458e+06
