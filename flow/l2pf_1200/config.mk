# l2pf 1.2 GHz grade on ASAP7: release 1.0's settings with the changes below

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# common
export GRADE_SCRIPTS = $(FLOW_SCRIPTS)/l2pf_1200
export FUNC_SDC = $(PROJECT_DIR)/constraints/l2pf_1200/func.sdc
export LAYOUT_SDC = $(PROJECT_DIR)/constraints/l2pf_1200/layout.sdc
export SDC_FILE = $(LAYOUT_SDC)

# floorplan
# Release 1.0's outline, so that the grade takes its place on the chip with the same LEF.
export DIE_AREA = 0 0 242.460 124.470
export CORE_AREA = 1.080 2.160 241.380 122.310
export PRE_FLOORPLAN_TCL = $(GRADE_SCRIPTS)/outline.tcl

# The rails took 6.5 mV of release 1.1's drop against their 5 mV share, and 14 % more at the grade's power. A rail
# is fed at each M5 strap, so closer straps cut its drop with the square of the pitch.
export PDN_M5_PITCH = 3.6

# cts
# The grade builds the tree's upper levels itself, from the clock pin to the bank channels, the east end and the
# west strip, and leaves only the leaves below them to the tree builder (clock_trunk.tcl).
export PRE_CTS_TCL = $(GRADE_SCRIPTS)/clock_prepare.tcl
export POST_CTS_TCL = $(GRADE_SCRIPTS)/clock_finish.tcl
# Each end's leaves are a small tree, so a tighter limit than release 1.0's costs them little depth.
export CTS_ARGS = -max_skew 20

# route
export POST_DETAIL_ROUTE_TCL = $(GRADE_SCRIPTS)/route_repair.tcl
export ROUTE_SETUP_MARGIN = 5
export ROUTE_HOLD_MARGIN = 10
