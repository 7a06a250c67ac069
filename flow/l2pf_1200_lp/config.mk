# l2pf 1.2 GHz grade with its power recovered: the grade's settings with the changes below

include $(dir $(lastword $(MAKEFILE_LIST)))../l2pf_1200/config.mk

# common
export LOW_POWER_SCRIPTS = $(FLOW_SCRIPTS)/l2pf_1200_lp

# placement
# Spare cells go in after global placement, before the chains are stitched, so that the spare flops join them.
export PRE_RESIZE_TCL = $(LOW_POWER_SCRIPTS)/spares.tcl

# cts
# The grade's leaves were 1,807 buffers, 912 of them BUFx12f in SLVT, which spent 4.5 of the clock's 10.3 mW in
# internal power (run r8). After the builder, each of its buffers steps down in size and threshold while the
# registers below it stay no later than the latest of their trunk end, or the tolerance (clock_leaves.tcl).
export POST_CTS_TCL = $(LOW_POWER_SCRIPTS)/clock_leaves.tcl
# The builder's tighter 20 ps of the grade put 408 buffers of fanout one into the leaves to balance them (trial
# lp7). The sizing above only ever makes an end's early branches later, so a looser limit costs no spread there.
export CTS_ARGS = -max_skew $(CLOCK_LEAF_SKEW)
CLOCK_LEAF_SKEW = 30
export CLOCK_LEAF_TOLERANCE = 3
export CLOCK_LEAF_SLEW = 45
