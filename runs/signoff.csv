name,figure,value
inchworm,bench_drop_cell_cycles,63.85
inchworm,bench_passthrough_latency_cycles,10
inchworm,cell_area_um2,1.35154e+06
inchworm,core_area_um2,4.06849e+06
inchworm,die_area_um2,7.3984e+06
inchworm,excepted_endpoints,20228
inchworm,exceptions,22
inchworm,hold_slack_ns,0.031823
inchworm,max_delays_ns,78.51
inchworm,period_ns,8.5106
inchworm,power_mw,141.358
inchworm,setup_slack_ns,0.037971
inchworm,synth_cells,46505
inchworm,timed_endpoints,74335
inchworm,wire_length_um,4.01863e+06
