name,figure,value
ame,bench_ctu_cycles,3847
ame,cell_area_um2,22357.7
ame,core_area_um2,62276.4
ame,die_area_um2,64497.3
ame,excepted_endpoints,2034
ame,exceptions,11
ame,hold_slack_ns,0.002958
ame,max_delays_ns,0.889
ame,period_ns,0.889
ame,power_mw,59.2192
ame,setup_slack_ns,0.000375
ame,synth_cells,126998
ame,timed_endpoints,112233
ame,wire_length_um,1.01289e+06
ame_leakage,bench_ctu_cycles,3847
ame_leakage,cell_area_um2,22108.4
ame_leakage,core_area_um2,62276.4
ame_leakage,die_area_um2,64497.3
ame_leakage,excepted_endpoints,2018
ame_leakage,exceptions,11
ame_leakage,hold_slack_ns,0.004973
ame_leakage,max_delays_ns,0.889
ame_leakage,period_ns,0.889
ame_leakage,power_mw,58.6522
ame_leakage,setup_slack_ns,0.000673
ame_leakage,synth_cells,124111
ame_leakage,timed_endpoints,111918
ame_leakage,wire_length_um,977948
