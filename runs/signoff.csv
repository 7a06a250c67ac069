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
