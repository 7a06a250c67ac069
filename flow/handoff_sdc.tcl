# Constraints of one mode for chip integration, with the port budgets resolved against the routed tree

set mode $::env(MODE)

source [file dirname [info script]]/corner_libs.tcl
read_corner_libs $::env(PLATFORM_DIR) slow
read_db $::env(LAYOUT_ODB)
read_spef $::env(SLOW_SPEF)

# The mode's constraints count the port budgets from the tree's mean arrival through a helper of the sign-off
# command. Written out again, they name the register clock pin that the helper chose and need no helper.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -digits 3 $::env(HANDOFF_SDC)
puts "handoff: [file tail $::env(HANDOFF_SDC)] written for mode $mode"
