name,figure,value
sf_bank,bench_lookups_per_cycle,2
sf_bank,bench_mbist_cycles,2588
sf_bank,bench_replay_depth,32
sf_bank,bench_workload_end_ns,7479.3
sf_bank,bench_workload_start_ns,1924.3
sf_bank,cell_area_um2,3913.29
sf_bank,core_area_um2,29279.2
sf_bank,die_area_um2,29653.5
sf_bank,hold_slack_ns,-0.004103
sf_bank,period_ns,1.111
sf_bank,power_mw,53.0607
sf_bank,setup_slack_ns,-0.09867
sf_bank,synth_cells,22001
sf_bank,wire_length_um,348135
