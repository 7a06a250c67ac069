# l2pf 1.2 GHz grade for the layout flow: the functional constraints with the scan enable free
# The flow then sees the scan paths as well and repairs their hold. Sign-off holds the enable in each mode.
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# inputs against the neighbours' clock
# The neighbours clock their registers at 380 ps at the slow corner, later than this tree's mean, so once the
# tree stands every input's setup is also held to a virtual clock at that latency (run p13 missed by 7.4 ps
# there on a training input). Hold keeps the mean-based budget alone. Before the tree the ideal clock would
# make this 380 ps too strict, so it waits for the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_clock -name neighbours -period $period
  set_clock_latency -source 380 [get_clocks neighbours]
  set_clock_uncertainty -setup 30 [get_clocks neighbours]
  set_input_delay -clock neighbours -max 455 -add_delay [get_ports train_*]
  set_input_delay -clock neighbours -max 420 -add_delay [get_ports {squash_* retire_* rst_n}]
  set_input_delay -clock neighbours -max 332.5 -add_delay [get_ports l2req_ready]
  set_input_delay -clock neighbours -max 367.5 -add_delay [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
  set_input_delay -clock neighbours -max $scan_budget -add_delay [get_ports {scan_en scan_in*}]
}

# outputs against the neighbours' clock, hold
# The neighbours capture at their own latency, later than this tree's mean by 380 ps less the mean at the slow
# corner and by that gap scaled to the fast corner's tree at the fast one. Output hold is what this gap costs, so
# once the tree stands every output's hold is held to the fast corner's gap. The slow corner's larger gap is
# left to the port check, because its delays are about twice the fast corner's.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set slow_mean [mean_clock_arrival clk slow]
  set fast_mean [mean_clock_arrival clk fast]
  set neighbour_gap [expr {$fast_mean * (380.0 / $slow_mean - 1.0)}]
  set_output_delay {*}$outside -min [expr {-$neighbour_gap}] \
    [get_ports {l2req_valid l2req_line* l2req_epoch* cfg_in_ready cfg_out_valid cfg_out_data* scan_out*}]
}
