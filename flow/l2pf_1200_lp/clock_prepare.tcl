# Before the clock tree: the workload's power priced, then the grade's preparation

source $::env(POWER_TEST_TCL)
source $::env(GRADE_SCRIPTS)/clock_prepare.tcl
