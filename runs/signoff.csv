name,figure,value
ame,bench_ctu_cycles,3847
ame,cell_area_um2,22108.4
ame,core_area_um2,62276.4
ame,die_area_um2,64497.3
ame,excepted_endpoints,2018
ame,exceptions,11
ame,hold_slack_ns,0.004973
ame,max_delays_ns,0.889
ame,period_ns,0.889
ame,power_mw,58.9775
ame,setup_slack_ns,0.000672
ame,synth_cells,124111
ame,timed_endpoints,111918
ame,wire_length_um,977948
