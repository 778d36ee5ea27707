name,figure,value
sf_bank,bench_lookups_per_cycle,2
sf_bank,bench_mbist_cycles,2588
sf_bank,bench_replay_depth,32
sf_bank,bench_workload_end_ns,7479.3
sf_bank,bench_workload_start_ns,1924.3
sf_bank,cell_area_um2,4131.62
sf_bank,core_area_um2,29279.2
sf_bank,die_area_um2,29653.5
sf_bank,excepted_endpoints,0
sf_bank,exceptions,8
sf_bank,hold_slack_ns,0.002507
sf_bank,period_ns,1.111
sf_bank,power_mw,53.266
sf_bank,setup_slack_ns,0.005786
sf_bank,synth_cells,22001
sf_bank,timed_endpoints,34384
sf_bank,wire_length_um,355888
sf_top,bench_lookups_per_cycle,2
sf_top,bench_mbist_cycles,2588
sf_top,bench_replay_depth,32
sf_top,bench_workload_end_ns,7479.3
sf_top,bench_workload_start_ns,1924.3
sf_top,cell_area_um2,7597.97
sf_top,core_area_um2,136602
sf_top,die_area_um2,141200
sf_top,excepted_endpoints,1038
sf_top,exceptions,15
sf_top,hold_slack_ns,-0.007056
sf_top,max_delays_ns,13.333
sf_top,period_ns,1.111
sf_top,power_mw,232.399
sf_top,setup_slack_ns,-0.080883
sf_top,synth_cells,35850
sf_top,timed_endpoints,68293
sf_top,wire_length_um,656887
