name,figure,value
ldpc_core,bench_iteration_cycles,3833
ldpc_core,bench_loop_latency_cycles,9
ldpc_core,cell_area_um2,10791.3
ldpc_core,core_area_um2,111364
ldpc_core,die_area_um2,114325
ldpc_core,excepted_endpoints,0
ldpc_core,exceptions,2
ldpc_core,hold_slack_ns,0.001951
ldpc_core,period_ns,0.889
ldpc_core,power_mw,226.614
ldpc_core,setup_slack_ns,0.006027
ldpc_core,synth_cells,48949
ldpc_core,timed_endpoints,56354
ldpc_core,wire_length_um,1.26498e+06
ldpc_core_eco,bench_iteration_cycles,3833
ldpc_core_eco,bench_loop_latency_cycles,9
ldpc_core_eco,cell_area_um2,10791.3
ldpc_core_eco,core_area_um2,111364
ldpc_core_eco,die_area_um2,114325
ldpc_core_eco,excepted_endpoints,0
ldpc_core_eco,exceptions,2
ldpc_core_eco,hold_slack_ns,0.001951
ldpc_core_eco,period_ns,0.889
ldpc_core_eco,power_mw,226.614
ldpc_core_eco,setup_slack_ns,0.006745
ldpc_core_eco,synth_cells,48949
ldpc_core_eco,timed_endpoints,56354
ldpc_core_eco,wire_length_um,1.26498e+06
