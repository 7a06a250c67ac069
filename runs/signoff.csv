name,figure,value
l2pf,bench_restore_cycles,35
l2pf,bench_squash_cycles,2
l2pf,bench_train_pct,91
l2pf,cell_area_um2,11510.5
l2pf,core_area_um2,28872
l2pf,die_area_um2,30179
l2pf,excepted_endpoints,0
l2pf,exceptions,2
l2pf,hold_slack_ns,0.009891
l2pf,period_ns,0.952
l2pf,power_mw,58.5742
l2pf,setup_slack_ns,0.040742
l2pf,synth_cells,66810
l2pf,timed_endpoints,58956
l2pf,wire_length_um,874907
l2pf_1200,bench_restore_cycles,35
l2pf_1200,bench_squash_cycles,2
l2pf_1200,bench_train_pct,91
l2pf_1200,cell_area_um2,12428.9
l2pf_1200,core_area_um2,28872
l2pf_1200,die_area_um2,30179
l2pf_1200,excepted_endpoints,0
l2pf_1200,exceptions,2
l2pf_1200,hold_slack_ns,0.012072
l2pf_1200,period_ns,0.833
l2pf_1200,power_mw,70.6569
l2pf_1200,setup_slack_ns,0.020128
l2pf_1200,synth_cells,72173
l2pf_1200,timed_endpoints,59784
l2pf_1200,wire_length_um,780759
l2pf_1200_lp,bench_restore_cycles,35
l2pf_1200_lp,bench_squash_cycles,2
l2pf_1200_lp,bench_train_pct,91
l2pf_1200_lp,cell_area_um2,12333.2
l2pf_1200_lp,core_area_um2,28872
l2pf_1200_lp,die_area_um2,30179
l2pf_1200_lp,excepted_endpoints,0
l2pf_1200_lp,exceptions,2
l2pf_1200_lp,hold_slack_ns,0.01175
l2pf_1200_lp,period_ns,0.833
l2pf_1200_lp,power_mw,68.3097
l2pf_1200_lp,setup_slack_ns,0.01785
l2pf_1200_lp,synth_cells,72173
l2pf_1200_lp,timed_endpoints,59866
l2pf_1200_lp,wire_length_um,784418
l2pf_eco1,bench_restore_cycles,35
l2pf_eco1,bench_squash_cycles,2
l2pf_eco1,bench_train_pct,91
l2pf_eco1,cell_area_um2,11979.5
l2pf_eco1,core_area_um2,28872
l2pf_eco1,die_area_um2,30179
l2pf_eco1,excepted_endpoints,0
l2pf_eco1,exceptions,2
l2pf_eco1,hold_slack_ns,0.012003
l2pf_eco1,period_ns,0.952
l2pf_eco1,power_mw,59.569
l2pf_eco1,setup_slack_ns,0.023941
l2pf_eco1,synth_cells,70003
l2pf_eco1,timed_endpoints,59660
l2pf_eco1,wire_length_um,910415
