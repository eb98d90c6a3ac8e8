name,figure,value
rce_bank,bench_case6_train_drops,180
rce_bank,bench_cycles,3000
rce_bank,bench_four_namespace_freads,10
rce_bank,bench_fullrate_end_ns,7060
rce_bank,bench_fullrate_start_ns,1500
rce_bank,bench_idle_end_ns,3760
rce_bank,bench_idle_start_ns,424
rce_bank,bench_lookups_per_kcycle,999
rce_bank,bench_peak_end_ns,6757
rce_bank,bench_peak_fills_per_kcycle,832
rce_bank,bench_peak_freads_per_kcycle,6
rce_bank,bench_peak_invalidates_per_kcycle,247
rce_bank,bench_peak_lookups_per_kcycle,823
rce_bank,bench_peak_reads_owed,4
rce_bank,bench_peak_reads_owed_max,9
rce_bank,bench_peak_start_ns,3421
rce_bank,bench_quarter_end_ns,5951
rce_bank,bench_quarter_lookups_per_kcycle,250
rce_bank,bench_quarter_start_ns,1503
rce_bank,bench_sequential_end_ns,7657
rce_bank,bench_sequential_start_ns,2097
rce_bank,bench_train_drops,175
rce_bank,cell_area_um2,2203.53
rce_bank,core_area_um2,14390.6
rce_bank,die_area_um2,14911.3
rce_bank,excepted_endpoints,0
rce_bank,exceptions,2
rce_bank,hold_slack_ns,0.008826
rce_bank,period_ns,1.111
rce_bank,power_mw,25.2211
rce_bank,setup_slack_ns,0.005625
rce_bank,synth_cells,9521
rce_bank,timed_endpoints,21465
rce_bank,wire_length_um,144531
rce_top,bench_case6_train_drops,180
rce_top,bench_cycles,3000
rce_top,bench_four_namespace_freads,10
rce_top,bench_fullrate_end_ns,7060
rce_top,bench_fullrate_start_ns,1500
rce_top,bench_idle_end_ns,3760
rce_top,bench_idle_start_ns,424
rce_top,bench_lookups_per_kcycle,999
rce_top,bench_peak_end_ns,6757
rce_top,bench_peak_fills_per_kcycle,832
rce_top,bench_peak_freads_per_kcycle,6
rce_top,bench_peak_invalidates_per_kcycle,247
rce_top,bench_peak_lookups_per_kcycle,823
rce_top,bench_peak_reads_owed,4
rce_top,bench_peak_reads_owed_max,9
rce_top,bench_peak_start_ns,3421
rce_top,bench_quarter_end_ns,5951
rce_top,bench_quarter_lookups_per_kcycle,250
rce_top,bench_quarter_start_ns,1503
rce_top,bench_sequential_end_ns,7657
rce_top,bench_sequential_start_ns,2097
rce_top,bench_train_drops,175
rce_top,cell_area_um2,6145.48
rce_top,core_area_um2,80584.1
rce_top,die_area_um2,81823.5
rce_top,excepted_endpoints,3014
rce_top,exceptions,11
rce_top,hold_slack_ns,0.002595
rce_top,max_delays_ns,11.111
rce_top,period_ns,1.111
rce_top,power_mw,117.873
rce_top,setup_slack_ns,-0.034979
rce_top,synth_cells,30473
rce_top,timed_endpoints,56819
rce_top,wire_length_um,406216
