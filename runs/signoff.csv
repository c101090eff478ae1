name,figure,value
ame,bench_ctu_cycles,3847
ame,cell_area_um2,21347.6
ame,core_area_um2,62276.4
ame,die_area_um2,64497.3
ame,excepted_endpoints,4856
ame,exceptions,10
ame,hold_slack_ns,-0.031839
ame,max_delays_ns,0.889
ame,period_ns,0.889
ame,power_mw,57.021
ame,setup_slack_ns,-4.97705
ame,synth_cells,122122
ame,timed_endpoints,108975
ame,wire_length_um,966511
