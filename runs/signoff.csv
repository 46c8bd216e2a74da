name,figure,value
msm_engine,bench_latency_cycles,12097
msm_engine,bench_term_cycles,3024
msm_engine,bench_unload_cycles,1728
msm_engine,cell_area_um2,7838.09
msm_engine,core_area_um2,239103
msm_engine,die_area_um2,242804
msm_engine,excepted_endpoints,0
msm_engine,exceptions,2
msm_engine,hold_slack_ns,0.003991
msm_engine,period_ns,0.6667
msm_engine,power_mw,805.567
msm_engine,setup_slack_ns,0.019218
msm_engine,synth_cells,27415
msm_engine,timed_endpoints,59082
msm_engine,wire_length_um,879146
msm_slice,bench_latency_cycles,12097
msm_slice,bench_term_cycles,3024
msm_slice,bench_unload_cycles,1728
msm_slice,cell_area_um2,6332.47
msm_slice,core_area_um2,23857.5
msm_slice,die_area_um2,24529.6
msm_slice,excepted_endpoints,0
msm_slice,exceptions,2
msm_slice,hold_slack_ns,0.004951
msm_slice,period_ns,0.6667
msm_slice,power_mw,97.8182
msm_slice,setup_slack_ns,0.012706
msm_slice,synth_cells,32037
msm_slice,timed_endpoints,38534
msm_slice,wire_length_um,339341
