name,figure,value
lorca_llr,bench_core_cycles_per_block,64
lorca_llr,cell_area_um2,485911
lorca_llr,core_area_um2,2.91959e+06
lorca_llr,die_area_um2,5.8081e+06
lorca_llr,excepted_endpoints,14274
lorca_llr,exceptions,24
lorca_llr,hold_slack_ns,0.093042
lorca_llr,max_delays_ns,52.142
lorca_llr,period_ns,7.142
lorca_llr,power_mw,52.1905
lorca_llr,setup_slack_ns,0.050785
lorca_llr,synth_cells,20546
lorca_llr,timed_endpoints,24200
lorca_llr,wire_length_um,1.60442e+06
