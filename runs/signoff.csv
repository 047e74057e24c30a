name,figure,value
dispatch_tile,bench_first_issue_cycles,8
dispatch_tile,bench_message_interval_cycles,1.941
dispatch_tile,bench_virus_window_end_ns,13911.9
dispatch_tile,bench_virus_window_start_ns,11689.9
dispatch_tile,cell_area_um2,6570.39
dispatch_tile,core_area_um2,10211
dispatch_tile,die_area_um2,10368
dispatch_tile,excepted_endpoints,0
dispatch_tile,exceptions,9
dispatch_tile,hold_slack_ns,0.015004
dispatch_tile,period_ns,1.111
dispatch_tile,power_mw,13.4746
dispatch_tile,setup_slack_ns,0.029819
dispatch_tile,synth_cells,45534
dispatch_tile,timed_endpoints,31332
dispatch_tile,wire_length_um,366619
dispatch_top,bench_first_issue_cycles,8
dispatch_top,bench_message_interval_cycles,1.941
dispatch_top,bench_virus_window_end_ns,13911.9
dispatch_top,bench_virus_window_start_ns,11689.9
dispatch_top,cell_area_um2,12467.2
dispatch_top,core_area_um2,172741
dispatch_top,die_area_um2,174977
dispatch_top,hold_slack_ns,0.01
dispatch_top,period_ns,1.111
dispatch_top,power_mw,211.671
dispatch_top,setup_slack_ns,0.00189
dispatch_top,synth_cells,49952
