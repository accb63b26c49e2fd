name,figure,value
psu,bench_ue_cycles,6144
psu,cell_area_um2,26601
psu,core_area_um2,79234.9
psu,die_area_um2,80056
psu,excepted_endpoints,12464
psu,exceptions,20
psu,hold_slack_ns,0.001455
psu,max_delays_ns,12.343
psu,period_ns,0.8138
psu,power_mw,109.219
psu,setup_slack_ns,0.015456
psu,synth_cells,133754
psu,timed_endpoints,346528
psu,wire_length_um,1.82783e+06
