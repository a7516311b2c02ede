name,figure,value
efd_part,bench_bist_cycles,770
efd_part,bench_decision_latency_cycles,14
efd_part,bench_drop_rate,0.007703
efd_part,bench_notices_per_cycle,1.82075
efd_part,bench_updates_per_cycle,4
efd_part,bench_window_cycles,4000
efd_part,cell_area_um2,4221.46
efd_part,core_area_um2,11428.4
efd_part,die_area_um2,12431.5
efd_part,excepted_endpoints,24
efd_part,exceptions,13
efd_part,hold_slack_ns,0.002503
efd_part,period_ns,0.833
efd_part,power_mw,29.2268
efd_part,setup_slack_ns,0.031435
efd_part,synth_cells,23315
efd_part,timed_endpoints,47537
efd_part,wire_length_um,213006
efd_top,bench_bist_cycles,770
efd_top,bench_decision_latency_cycles,14
efd_top,bench_drop_rate,0.007703
efd_top,bench_notices_per_cycle,1.82075
efd_top,bench_updates_per_cycle,4
efd_top,bench_window_cycles,4000
efd_top,cell_area_um2,6822.38
efd_top,core_area_um2,76274.5
efd_top,die_area_um2,76274.5
efd_top,excepted_endpoints,7701
efd_top,exceptions,25
efd_top,hold_slack_ns,0.009665
efd_top,max_delays_ns,15.833
efd_top,period_ns,0.833
efd_top,power_mw,165.718
efd_top,setup_slack_ns,0.023697
efd_top,synth_cells,36068
efd_top,timed_endpoints,72413
efd_top,wire_length_um,698478
