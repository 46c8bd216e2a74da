name,figure,value
msm_engine,bench_latency_cycles,12097
msm_engine,bench_term_cycles,3024
msm_engine,bench_unload_cycles,1728
msm_engine,cell_area_um2,7826.08
msm_engine,core_area_um2,239315
msm_engine,die_area_um2,243016
msm_engine,excepted_endpoints,0
msm_engine,exceptions,2
msm_engine,hold_slack_ns,0.001922
msm_engine,period_ns,0.6667
msm_engine,power_mw,454.231
msm_engine,setup_slack_ns,0.009357
msm_engine,synth_cells,27440
msm_engine,timed_endpoints,59240
msm_engine,wire_length_um,881283
msm_slice,bench_latency_cycles,12097
msm_slice,bench_term_cycles,3024
msm_slice,bench_unload_cycles,1728
msm_slice,cell_area_um2,6390.62
msm_slice,core_area_um2,23882
msm_slice,die_area_um2,24554.5
msm_slice,excepted_endpoints,0
msm_slice,exceptions,2
msm_slice,hold_slack_ns,0.003347
msm_slice,period_ns,0.6667
msm_slice,power_mw,54.9751
msm_slice,setup_slack_ns,0.014208
msm_slice,synth_cells,32134
msm_slice,timed_endpoints,38560
msm_slice,wire_length_um,342750
