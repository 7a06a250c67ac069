# Before the clock tree: release 1.0's preparation, then the grade's trunk

source $::env(FLOW_SCRIPTS)/cts_prepare.tcl
source $::env(GRADE_SCRIPTS)/clock_trunk.tcl
