name,figure,value
ame,bench_ctu_cycles,3847
ame,cell_area_um2,21703.2
ame,core_area_um2,62276.4
ame,die_area_um2,64497.3
ame,excepted_endpoints,2018
ame,exceptions,11
ame,hold_slack_ns,-0.014242
ame,max_delays_ns,0.889
ame,period_ns,0.889
ame,power_mw,58.1308
ame,setup_slack_ns,-0.018331
ame,synth_cells,122310
ame,timed_endpoints,110054
ame,wire_length_um,971010
