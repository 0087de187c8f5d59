name,figure,value
ulse,bench_cycles_per_output_sample,12
ulse,cell_area_um2,15969.3
ulse,core_area_um2,39325.8
ulse,die_area_um2,41094.8
ulse,excepted_endpoints,0
ulse,exceptions,2
ulse,hold_slack_ns,0.013446
ulse,period_ns,0.678
ulse,power_mw,150.942
ulse,setup_slack_ns,0.03408
ulse,synth_cells,79986
ulse,timed_endpoints,100518
ulse,wire_length_um,590651
