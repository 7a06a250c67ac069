# Supplies after the grid

source $::env(FLOW_SCRIPTS)/checks.tcl

check_supplies 1
