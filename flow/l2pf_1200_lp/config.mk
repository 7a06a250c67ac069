# l2pf 1.2 GHz grade with its power recovered: the grade's settings with the changes below

include $(dir $(lastword $(MAKEFILE_LIST)))../l2pf_1200/config.mk

# common
export LOW_POWER_SCRIPTS = $(FLOW_SCRIPTS)/l2pf_1200_lp

# placement
# Every step from global placement to detailed routing prices the power of the sustained workload, from a VCD of
# the block's ports that make writes from the bench (POWER_TEST_VCD). At a price of 1 % of area for 1 % of power
# the placer also lines registers up under their clock. Trial lp10a cut sign-off's power from 68.97 to 68.14 mW
# with it.
export POWER_TEST_TCL = $(PROJECT_DIR)/tools/hooks/power_test.tcl
export POWER_TEST_SCOPE = l2pf_power_vcd/bench/dut
export POWER_TEST_PRICE = 1
export PRE_GLOBAL_PLACE_TCL = $(POWER_TEST_TCL)
export PRE_DETAIL_PLACE_TCL = $(POWER_TEST_TCL)
# Spare cells go in after global placement, before the chains are stitched, so that the spare flops join them.
export PRE_RESIZE_TCL = $(LOW_POWER_SCRIPTS)/spares.tcl

# cts
export PRE_CTS_TCL = $(LOW_POWER_SCRIPTS)/clock_prepare.tcl
# The grade's leaves were 1,807 buffers, 912 of them BUFx12f in SLVT, which spent 4.5 of the clock's 10.3 mW in
# internal power (run r8). After the builder, each of its buffers steps down in size and threshold while the
# registers below it stay no later than the latest of their trunk end, or the tolerance (clock_leaves.tcl).
export POST_CTS_TCL = $(LOW_POWER_SCRIPTS)/clock_leaves.tcl
# The builder's tighter 20 ps of the grade put 408 buffers of fanout one into the leaves to balance them (trial
# lp7). The sizing above only ever makes an end's early branches later, so a looser limit costs no spread there.
export CTS_ARGS = -max_skew $(CLOCK_LEAF_SKEW)
CLOCK_LEAF_SKEW = 30
# On the power-priced placement a tolerance of 3 ps a level took skew to 62.9 ps with the register files (trial
# lp10a); 2 ps kept it at 57.5 ps (lp10e).
export CLOCK_LEAF_TOLERANCE = 2
export CLOCK_LEAF_SLEW = 45

# route
export PRE_GLOBAL_ROUTE_TCL = $(POWER_TEST_TCL)
export PRE_DETAIL_ROUTE_TCL = $(POWER_TEST_TCL)
