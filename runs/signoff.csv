name,figure,value
capua_iq,bench_dependent_issue_gap_cycles,1
capua_iq,bench_dispatch_per_cycle,6
capua_iq,bench_dispatch_to_issue_cycles,6
capua_iq,bench_issue_per_cycle,8
capua_iq,cell_area_um2,13939
capua_iq,core_area_um2,27777.1
capua_iq,die_area_um2,29275.7
capua_iq,excepted_endpoints,0
capua_iq,exceptions,2
capua_iq,hold_slack_ns,0.001529
capua_iq,period_ns,1.176
capua_iq,power_mw,52.1466
capua_iq,setup_slack_ns,0.000728
capua_iq,synth_cells,92645
capua_iq,timed_endpoints,46422
capua_iq,wire_length_um,922780
