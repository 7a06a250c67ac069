# l2pf on ASAP7

# common
export DESIGN_NAME = l2pf
export DESIGN_NICKNAME = l2pf
export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/l2pf.v
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export LAYOUT_SDC = $(PROJECT_DIR)/constraints/layout.sdc
export SDC_FILE = $(LAYOUT_SDC)

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export REGISTER_FILES = fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64
export ADDITIONAL_LEFS += $(foreach macro,$(REGISTER_FILES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(foreach macro,$(REGISTER_FILES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# The platform's list is set after this file is read, so only an override holds. Every flop that synthesis may
# use must have a scan twin, and the plain DFFHQx4 has none. The weak xp cells stay out except the HB delay
# cells, which hold repair needs at the register files.
WEAK_CELLS = $(foreach first,A B C D F I M N O S T X,$(first)*xp*_ASAP7*)
override export DONT_USE_CELLS = *x1p*_ASAP7* $(WEAK_CELLS) ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*

# floorplan
export FLOORPLAN_UTILIZATION = 0.63
export FLOORPLAN_ASPECT = 2
export FLOORPLAN_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl

export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

export MACRO_PLACE_HALO = 1 1
export MACRO_WEST_STRIP = 6
export MACRO_EAST_STRIP = 8
export MACRO_EAST_CHANNEL = 6
export MACRO_MIN_CHANNEL = 3
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl

# Each bank's logic at its macro pins gets an exclusive region in its channel, and its other registers an
# inclusive one in the band beside it. Run p5 put every bank cell in one inclusive region of channel and band:
# 9,095 nets then crossed the south row's inner edge against 8,679 tracks.
export BANK_DENSITY = 0.6
export BANK_REGION_GAP = 2
export BANK_REGION_TYPE = INCLUSIVE
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/regions.tcl

export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export PDN_M5_PITCH = 5.4
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_check.tcl

# placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/regions_release.tcl

# The chains are stitched on the global placement, before repair buffers their long wires. The flow skips its
# placement without pins because the floorplan has placed them, so a stitch hooked after that step (run p8) saw
# every flop unplaced and chained them in netlist order, with hops across the die.
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/before_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_report.tcl

# cts
# Repair waits for the macro clock pins and for the constraints read again on the built tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -max_skew 40
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# route
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Delay cells that hold repair put on input paths on estimated wires come back off where the routed wires
# leave hold to spare (run p12).
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_eco.tcl

# finish
