name,figure,value
lorca_llr,bench_core_cycles_per_block,64
lorca_llr,cell_area_um2,518501
lorca_llr,core_area_um2,2.91959e+06
lorca_llr,core_power_mw,18.1144
lorca_llr,die_area_um2,5.8081e+06
lorca_llr,excepted_endpoints,7386
lorca_llr,exceptions,22
lorca_llr,hold_slack_ns,0.109206
lorca_llr,max_delays_ns,52.142
lorca_llr,period_ns,7.142
lorca_llr,power_mw,61.4664
lorca_llr,setup_slack_ns,0.562224
lorca_llr,synth_cells,18994
lorca_llr,timed_endpoints,26883
lorca_llr,wire_length_um,1.58258e+06
