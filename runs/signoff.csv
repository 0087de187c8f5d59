name,figure,value
ulse,bench_cycles_per_output_sample,12
ulse,cell_area_um2,21206.6
ulse,core_area_um2,52463.9
ulse,die_area_um2,54504
ulse,excepted_endpoints,0
ulse,exceptions,2
ulse,hold_slack_ns,0.011085
ulse,period_ns,0.678
ulse,power_mw,199.028
ulse,setup_slack_ns,0.027518
ulse,synth_cells,105889
ulse,timed_endpoints,133582
ulse,wire_length_um,809996
