name,figure,value
l2pf,cell_area_um2,11510.5
l2pf,core_area_um2,28872
l2pf,die_area_um2,30179
l2pf,excepted_endpoints,0
l2pf,exceptions,2
l2pf,hold_slack_ns,0.009891
l2pf,period_ns,0.952
l2pf,setup_slack_ns,0.040742
l2pf,synth_cells,66810
l2pf,timed_endpoints,58956
l2pf,wire_length_um,874907
l2pf_1200,bench_restore_cycles,35
l2pf_1200,bench_squash_cycles,2
l2pf_1200,bench_train_pct,91
l2pf_1200,cell_area_um2,12511.1
l2pf_1200,core_area_um2,28872
l2pf_1200,die_area_um2,30179
l2pf_1200,excepted_endpoints,0
l2pf_1200,exceptions,2
l2pf_1200,hold_slack_ns,0.012237
l2pf_1200,period_ns,0.833
l2pf_1200,power_mw,73.2135
l2pf_1200,setup_slack_ns,0.016722
l2pf_1200,synth_cells,71464
l2pf_1200,timed_endpoints,59978
l2pf_1200,wire_length_um,776554
l2pf_1200_lp,bench_restore_cycles,35
l2pf_1200_lp,bench_squash_cycles,2
l2pf_1200_lp,bench_train_pct,91
l2pf_1200_lp,cell_area_um2,12402
l2pf_1200_lp,core_area_um2,28872
l2pf_1200_lp,die_area_um2,30179
l2pf_1200_lp,excepted_endpoints,0
l2pf_1200_lp,exceptions,2
l2pf_1200_lp,hold_slack_ns,0.011748
l2pf_1200_lp,period_ns,0.833
l2pf_1200_lp,power_mw,70.3229
l2pf_1200_lp,setup_slack_ns,0.010239
l2pf_1200_lp,synth_cells,71464
l2pf_1200_lp,timed_endpoints,60058
l2pf_1200_lp,wire_length_um,796066
l2pf_eco1,bench_restore_cycles,35
l2pf_eco1,bench_squash_cycles,2
l2pf_eco1,bench_train_pct,91
l2pf_eco1,cell_area_um2,12018.1
l2pf_eco1,core_area_um2,28872
l2pf_eco1,die_area_um2,30179
l2pf_eco1,excepted_endpoints,0
l2pf_eco1,exceptions,2
l2pf_eco1,hold_slack_ns,0.012206
l2pf_eco1,period_ns,0.952
l2pf_eco1,power_mw,61.3622
l2pf_eco1,setup_slack_ns,0.022489
l2pf_eco1,synth_cells,69759
l2pf_eco1,timed_endpoints,59838
l2pf_eco1,wire_length_um,925558
