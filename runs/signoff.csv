name,figure,value
spr,bench_ctu_cycles,4515
spr,bench_engines,4
spr,cell_area_um2,26503.2
spr,core_area_um2,63710.3
spr,ctu_cycles_x_engines,18060
spr,die_area_um2,64835.7
spr,excepted_endpoints,16
spr,exceptions,10
spr,hold_slack_ns,0.006175
spr,max_delays_ns,12.667
spr,period_ns,0.889
spr,power_mw,139.835
spr,setup_slack_ns,0.009641
spr,synth_cells,134334
spr,timed_endpoints,154254
spr,wire_length_um,1.20006e+06
spr-routed,bench_ctu_cycles,4515
spr-routed,bench_engines,4
spr-routed,cell_area_um2,25714.9
spr-routed,core_area_um2,63538
spr-routed,ctu_cycles_x_engines,18060
spr-routed,die_area_um2,64661.9
spr-routed,excepted_endpoints,16
spr-routed,exceptions,10
spr-routed,hold_slack_ns,0.013842
spr-routed,max_delays_ns,12.667
spr-routed,period_ns,0.889
spr-routed,power_mw,139.155
spr-routed,setup_slack_ns,0.013985
spr-routed,synth_cells,133725
spr-routed,timed_endpoints,154296
spr-routed,wire_length_um,1.19254e+06
spr_eco,bench_ctu_cycles,4515
spr_eco,bench_engines,4
spr_eco,cell_area_um2,25714.9
spr_eco,core_area_um2,63538
spr_eco,ctu_cycles_x_engines,18060
spr_eco,die_area_um2,64661.9
spr_eco,excepted_endpoints,16
spr_eco,exceptions,10
spr_eco,hold_slack_ns,0.014053
spr_eco,max_delays_ns,12.667
spr_eco,period_ns,0.889
spr_eco,power_mw,138.759
spr_eco,setup_slack_ns,0.014301
spr_eco,synth_cells,133725
spr_eco,timed_endpoints,154296
spr_eco,wire_length_um,1.19254e+06
