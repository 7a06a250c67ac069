# Checks and reports of the placed design, and its DEF

source $::env(FLOW_SCRIPTS)/checks.tcl

# checks
set violations [check_placement -verbose]
if {[string is integer -strict $violations] && $violations > 0} {
  error "placement: $violations cells placed illegally"
}
check_macros

# supplies of the buffers that placement added
global_connect
check_supplies 0
check_constraints

# timing at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/place_paths_slow.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
  > $::env(REPORTS_DIR)/place_ends_slow.txt
set wns [worst_slack -max -scene slow]
set tns [total_negative_slack -max -scene slow]
set hold [worst_slack -min -scene fast]

# area
with_output_to_variable area {
  report_design_area
}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}

set summary [open $::env(REPORTS_DIR)/place_summary.txt w]
puts $summary [format "placed: %d cells, %s" $cells [string trim $area]]
puts $summary [format "slow corner: worst slack %.1f ps, total negative slack %.1f ps" $wns $tns]
puts $summary [format "fast corner: worst hold slack %.1f ps, before the clock tree" $hold]
close $summary

write_def $::env(RESULTS_DIR)/3_place.def
