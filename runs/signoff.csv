name,figure,value
inchworm,bench_drop_cell_cycles,63.85
inchworm,bench_passthrough_latency_cycles,10
inchworm,bench_steady_end_ns,514325
inchworm,bench_steady_start_ns,127999
inchworm,cell_area_um2,1.41834e+06
inchworm,core_area_um2,4.06849e+06
inchworm,die_area_um2,7.3984e+06
inchworm,excepted_endpoints,21086
inchworm,exceptions,22
inchworm,hold_slack_ns,0.032664
inchworm,max_delays_ns,78.51
inchworm,period_ns,8.5106
inchworm,power_mw,158.687
inchworm,setup_slack_ns,0.121207
inchworm,synth_cells,50139
inchworm,timed_endpoints,77304
inchworm,wire_length_um,4.22206e+06
