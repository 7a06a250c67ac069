# functional ECO 1 on release 1.0's routed layout
# The low-power level runs the same stages on its own layout for the queue's line hold (grade/l2pf_1200_lp.mk),
# with its own ECO name, RTL, constraints and configuration.

ECO_SIGNOFF_CONFIG ?= signoff/l2pf_eco1.toml
ECO_RESULTS := $(ECO_DIR)/results
ECO_REPORTS := $(ECO_DIR)/reports
ECO_LOGS := $(ECO_DIR)/logs
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_DIR)/src/rtl/%,$(RTL_FILES))
ECO_NETLIST := $(ECO_DIR)/synth/$(TOP).v

.PHONY: eco1-synth eco1-cones eco1-patch eco1-place eco1-clock eco1-route eco1-finish eco1

# synthesis of the patched RTL
# Same script, libraries, dont-use list and settings as release 1.0.
eco1-synth: $(ECO_NETLIST)

$(STAMPS)/eco1-synth: $(ECO_DESIGN) FORCE
	$(call write_stamp,$(ECO_RTL_FILES) $(SDC_DIR)/func.sdc tools/synth.tcl,BANKS=$(BANKS) SYNTH_EFFORT=$(SYNTH_EFFORT) "$(SYNTH_DONT_USE)")

$(ECO_NETLIST): $(STAMPS)/eco1-synth
	@mkdir -p $(ECO_DIR)/synth/reports
	rm -rf $(ECO_DIR)/synth/stages
	THREADS=$(THREADS) TOP=$(TOP) BANKS=$(BANKS) SYNTH_EFFORT=$(SYNTH_EFFORT) RTL_FILES="$(abspath $(ECO_RTL_FILES))" \
	SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SYNTH_LEFS="$(SYNTH_LEFS)" \
	SDC=$(CURDIR)/$(SDC_DIR)/func.sdc NETLIST=$(abspath $@).new \
	SYNTH_STAGES=$(abspath $(ECO_DIR))/synth/stages SYNTH_REPORTS=$(abspath $(ECO_DIR))/synth/reports \
	$(SYNTH_RUN) > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }
	mv $@.new $@
	@grep -h "cells\|area\|slack" $(ECO_DIR)/synth/reports/results.txt

# changed cones
# Each register's and macro input's cone in release 1.0's netlist against the new one. The new cones reuse the
# nets of release 1.0's layout netlist that carry the same function.
ECO_CONES := $(ECO_DIR)/cones
ECO_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(REGISTER_FILES),$(PLATFORM_DIR)/lef/$(macro).lef)
eco1-cones: $(ECO_CONES)/patch.tcl

$(STAMPS)/eco1-cones: $(NETLIST) $(ECO_NETLIST) $(FINAL_DEF) FORCE
	$(call write_stamp,$(NETLIST) $(ECO_NETLIST) $(RESULTS)/6_final.v scripts/eco_cones.py,$(ECO)_)

$(ECO_CONES)/patch.tcl: $(STAMPS)/eco1-cones
	@mkdir -p $(ECO_CONES)
	python3 scripts/eco_cones.py $(NETLIST) $(ECO_NETLIST) --layout $(RESULTS)/6_final.v $(addprefix --lef ,$(ECO_LEFS)) \
	  $(addprefix --lib ,$(filter-out %.lib,$(SYNTH_LIBS))) $(addprefix --lib ,$(filter %SEQ_RVT_SS_nldm_220123.lib,$(SYNTH_LIBS))) \
	  --prefix $(ECO)_ --json $(ECO_CONES)/patch.json --tcl $@.new > $(ECO_CONES)/cones.log
	mv $@.new $@
	@grep "endpoints" $(ECO_CONES)/cones.log

# patch of the routed database
# Release 1.0's finished database is the start. The patch stage hashes the patch itself, so that a change of the
# comparison that leaves the patch as it was redoes nothing, and every later stage hashes the one before it.
ECO_START := $(RESULTS)/6_final.odb
eco_run = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SCRIPTS=$(CURDIR)/flow ECO_PREFIX=$(ECO)_ $(1) $(LAYOUT_SCRIPT_RUN) flow/$(2) \
  > $(ECO_LOGS)/$(basename $(2)).log 2>&1 || { tail -20 $(ECO_LOGS)/$(basename $(2)).log; exit 1; }
eco1-patch: $(ECO_RESULTS)/1_patch.odb

$(STAMPS)/eco1-patch: $(ECO_CONES)/patch.tcl $(FINAL_DEF) FORCE
	$(call write_stamp,$(ECO_CONES)/patch.tcl $(ECO_START) flow/eco1_patch.tcl)

$(ECO_RESULTS)/1_patch.odb: $(STAMPS)/eco1-patch
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	$(call eco_run,START_ODB=$(abspath $(ECO_START)) ECO_PATCH=$(abspath $(ECO_CONES))/patch.tcl \
	  ECO_REPORT=$(abspath $(ECO_REPORTS))/patch.txt PATCH_ODB=$(abspath $@),eco1_patch.tcl)
	@grep "^eco:" $(ECO_LOGS)/eco1_patch.log

# layout settings
# The flow's corners, dont-use list and margins (flow/config.mk), and its fill cells with LVT first.
ECO_SLOW_LIBS := $(SYNTH_LIBS) $(MACRO_LIBS)
ECO_FAST_LIBS := $(subst _SS_,_FF_,$(SYNTH_LIBS)) $(MACRO_LIBS)
ECO_DONT_USE := *x1p*_ASAP7* $(foreach first,A B C D F I M N O S T X,$(first)*xp*_ASAP7*) ICG* DFFHQx4* DFFASRHQN* \
  DFFL* DHL* DLL*
ECO_FILL_CELLS := $(foreach vt,L R SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ \
  DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
ECO_SETUP_MARGIN := 0
ECO_HOLD_MARGIN := 10
ECO_MEND_ROUNDS := 3
ECO_ROUTE_SETTINGS := $(ECO_DONT_USE) $(ECO_FILL_CELLS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_MEND_ROUNDS)
ECO_LOAD = SLOW_LIB_FILES="$(ECO_SLOW_LIBS)" FAST_LIB_FILES="$(ECO_FAST_LIBS)" DONT_USE_CELLS="$(ECO_DONT_USE)" \
  FUNC_SDC=$(CURDIR)/$(SDC_DIR)/func.sdc LAYOUT_SDC=$(CURDIR)/$(SDC_DIR)/layout.sdc
ECO_LOAD_FILES := flow/eco1_load.tcl flow/layer_rc.tcl $(SDC_DIR)/layout.sdc $(SDC_DIR)/func.sdc

# clock leaves and scan chains of the new flops
# Before placement's repair, so that repair times the new flops on their own leaves: on the gate's net at the
# tree's root, their early clock made repair add hold buffers that the leaf then turned into setup misses of
# 500 ps (trial e1).
eco1-clock: $(ECO_RESULTS)/2_clock.odb

$(STAMPS)/eco1-clock: $(STAMPS)/eco1-patch FORCE
	$(call write_stamp,$(STAMPS)/eco1-patch flow/eco1_clock_scan.tcl)

$(ECO_RESULTS)/2_clock.odb: $(STAMPS)/eco1-clock $(ECO_RESULTS)/1_patch.odb
	$(call eco_run,PLACE_ODB=$(abspath $(ECO_RESULTS))/1_patch.odb ECO_PATCH=$(abspath $(ECO_CONES))/patch.tcl \
	  CLOCK_ODB=$(abspath $@),eco1_clock_scan.tcl)
	@grep "^eco:" $(ECO_LOGS)/eco1_clock_scan.log

# placement of the new cells
# Padding in sites on either side of each new cell.
ECO_PADDING := 2
eco1-place: $(ECO_RESULTS)/3_place.odb

$(STAMPS)/eco1-place: $(STAMPS)/eco1-clock FORCE
	$(call write_stamp,$(STAMPS)/eco1-clock flow/eco1_place.tcl $(ECO_LOAD_FILES),ECO_PADDING=$(ECO_PADDING) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) "$(ECO_DONT_USE)")

$(ECO_RESULTS)/3_place.odb: $(STAMPS)/eco1-place $(ECO_RESULTS)/2_clock.odb
	$(call eco_run,ECO_INPUT_ODB=$(abspath $(ECO_RESULTS))/2_clock.odb ECO_PATCH=$(abspath $(ECO_CONES))/patch.tcl \
	  $(ECO_LOAD) ECO_PADDING=$(ECO_PADDING) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) PLACE_ODB=$(abspath $@),eco1_place.tcl)
	@grep "^eco:" $(ECO_LOGS)/eco1_place.log

# routing, repair and fill
eco1-route: $(ECO_RESULTS)/5_route.odb

$(STAMPS)/eco1-route: $(STAMPS)/eco1-place FORCE
	$(call write_stamp,$(STAMPS)/eco1-place flow/eco1_route.tcl $(ECO_LOAD_FILES) tools/hooks/route_incremental.tcl \
	  tools/hooks/repair_routed.tcl,"$(ECO_ROUTE_SETTINGS)")

$(ECO_RESULTS)/5_route.odb: $(STAMPS)/eco1-route $(ECO_RESULTS)/3_place.odb
	$(call eco_run,ECO_INPUT_ODB=$(abspath $(ECO_RESULTS))/3_place.odb ECO_PATCH=$(abspath $(ECO_CONES))/patch.tcl \
	  $(ECO_LOAD) FILL_CELLS="$(ECO_FILL_CELLS)" SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) \
	  HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) MEND_ROUNDS=$(ECO_MEND_ROUNDS) \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules DRC_REPORT=$(abspath $(ECO_REPORTS))/5_route_drc.rpt \
	  ROUTE_SDC=$(abspath $(ECO_RESULTS))/5_route.sdc ROUTE_ODB=$(abspath $@),eco1_route.tcl)
	@grep "^eco:" $(ECO_LOGS)/eco1_route.log

# fill, final report and GDS
# The flow's own finishing stages, on the ECO's folders. A new final drops the check reports and hand-off views made
# from the last, since the checks take the final as made (make -o) and would not remake them.
ECO_FLOW_DIRS = RESULTS_DIR=$(abspath $(ECO_RESULTS)) LOG_DIR=$(abspath $(ECO_LOGS)) \
  REPORTS_DIR=$(abspath $(ECO_REPORTS)) OBJECTS_DIR=$(abspath $(ECO_DIR))/objects
ECO_FINAL_DEF := $(ECO_RESULTS)/6_final.def
ECO_FINAL_GDS := $(ECO_RESULTS)/6_final.gds
eco1-finish: $(ECO_FINAL_GDS)
eco1: eco1-finish

$(STAMPS)/eco1-finish: $(STAMPS)/eco1-route $(call config_section,finish) FORCE
	$(call write_stamp,$(STAMPS)/eco1-route $(call config_section,finish))

$(ECO_FINAL_DEF): $(STAMPS)/eco1-finish $(ECO_RESULTS)/5_route.odb
	rm -rf $(ECO_REPORTS)/insertion $(ECO_REPORTS)/ports $(ECO_REPORTS)/layout_figures.json $(ECO_REPORTS)/view_compare \
	  $(ECO_HANDOFF) $(ECO_DIR)/checks
	$(LAYOUT_RUN) $(ECO_FLOW_DIRS) do-finish

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF)
	$(LAYOUT_RUN) $(ECO_FLOW_DIRS) do-gds

# disk in CI, as for release 1.0
# The ECO's own stages are targets of their own, so only the flow's copies of the final go.
.PHONY: eco1-prune-stages eco1-prune-checked
eco1-prune-stages:
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_merged.gds

eco1-prune-checked:
	$(ECO_CHECK) HANDOFF=$(ECO_HANDOFF) prune-checked

# the [frozen] except list of the ECO level
# The removed cells of the patch stage's report, with the new and renamed flops as patterns. eco1-except writes
# the list into the level's configuration, and eco1-except-check fails where the committed list differs.
ECO_EXCEPT_PATTERNS := --pattern 'g_bank*.u_bank.newest_epoch*' --pattern 'g_bank*.u_bank.walk_behind*' \
  --pattern 'g_bank*.u_bank.scan_head_kept$$_*' --pattern 'u_queue.r_line_held*' \
  --pattern 'u_queue.u_held_gate.u_icg_part*' --pattern '$(ECO)_clock_*'
ECO_EXCEPT = python3 scripts/eco_frozen_except.py signoff/l2pf_eco1.toml $(ECO_REPORTS)/patch.txt $(ECO_EXCEPT_PATTERNS)
.PHONY: eco1-except eco1-except-check eco1-except-check-selftest
eco1-except: $(ECO_RESULTS)/1_patch.odb
	$(ECO_EXCEPT)

eco1-except-check: $(ECO_RESULTS)/1_patch.odb
	$(ECO_EXCEPT) --check

# The check fails on a report that lacks one removed cell.
eco1-except-check-selftest: $(ECO_RESULTS)/1_patch.odb
	@mkdir -p $(ECO_DIR)/selftest
	sed '0,/^removed_cell /{/^removed_cell /d}' $(ECO_REPORTS)/patch.txt > $(ECO_DIR)/selftest/patch.txt
	! python3 scripts/eco_frozen_except.py signoff/l2pf_eco1.toml $(ECO_DIR)/selftest/patch.txt \
	  $(ECO_EXCEPT_PATTERNS) --check
	@echo "eco1-except-check refused a report that lacks a removed cell"

# early sign-off of the ECO level
# The level's constraints, limits and taps, read on the ECO's finished DEF, which holds every cell that the ECO
# placed.
.PHONY: eco1-early
eco1-early: $(ECO_FINAL_GDS) macro-libs
	$(SIGNOFF) run signoff/l2pf_eco1.toml -j $(THREADS) --early $(ECO_FINAL_DEF) --out $(BUILD)/signoff/eco1-early

# the project's checks on the ECO layout
# make runs again with the ECO's result, netlist and report folders and the patched RTL, and takes the ECO's
# final as made, since its own rules would build release 1.0's stages into those folders.
ECO_CHECKS := check-route equiv scan-check check-floorplan check-wiring layout-figures insertion port-check port-mean
# The drop parts read the power of the level's sign-off run, so they run with sign-off and not in CI.
ECO_SIGNOFF_CHECKS := drop-parts
ECO_CHECK = $(MAKE) --no-print-directory RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) LOGS=$(ECO_LOGS) \
  SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) \
  PLACED_DEF=$(ECO_FINAL_DEF) RTL_FILES="$(ECO_RTL_FILES)" EQUIV_DIR=$(ECO_DIR)/equiv \
  EQUIV_STAGES=$(abspath $(ECO_DIR))/synth/stages SCAN_WORK=$(ECO_DIR)/checks/scan \
  FIGURE_LOGS=$(ECO_LOGS)/eco1_route.log -o $(ECO_FINAL_DEF) -o $(ECO_FINAL_GDS)
.PHONY: eco1-checks $(addprefix eco1-,$(ECO_CHECKS) $(ECO_SIGNOFF_CHECKS))

$(addprefix eco1-,$(ECO_CHECKS) $(ECO_SIGNOFF_CHECKS)): eco1-%: $(ECO_FINAL_GDS)
	$(ECO_CHECK) $*

# picture of the ECO layout, drawn as release 1.0's README picture
.PHONY: eco1-picture
eco1-picture: $(ECO_FINAL_GDS)
	$(ECO_CHECK) $(ECO_REPORTS)/layout.png

# hand-off views of release 1.1
# The same views and view checks as release 1.0's, from the ECO's database, into their own folder. The LEF must
# keep release 1.0's pins, which pin-order-check on it shows against the integration notes' table.
ECO_HANDOFF := $(ECO_DIR)/handoff
.PHONY: eco1-handoff eco1-release-views eco1-pin-order-check
eco1-handoff: $(ECO_FINAL_GDS)
	$(ECO_CHECK) HANDOFF=$(ECO_HANDOFF) VIEW_COMPARE=$(ECO_REPORTS)/view_compare handoff

# The table is written from the ECO's LEF and compared with the notes' table below its first line, which names
# the LEF it came from. The self-test compares it with a table that has two rows swapped.
ECO_PIN_TABLE := $(ECO_DIR)/checks/pin_order.rst
.PHONY: eco1-pin-order-check-selftest
eco1-pin-order-check: eco1-handoff
	@mkdir -p $(dir $(ECO_PIN_TABLE))
	python3 scripts/pin_order.py $(ECO_HANDOFF)/l2pf.lef $(ECO_PIN_TABLE) > /dev/null
	tail -n +2 $(ECO_PIN_TABLE) > $(ECO_PIN_TABLE).body
	tail -n +2 doc/pin_order.rst | cmp $(ECO_PIN_TABLE).body -
	@echo "eco1-pin-order-check: the ECO's LEF gives the pin table of the integration notes"

eco1-pin-order-check-selftest: eco1-pin-order-check
	awk '/train_valid\[1\]/ { held = $$0; next } { print } held && /train_type\[5:9\]/ { print held; held = "" }' \
	  doc/pin_order.rst > $(ECO_DIR)/checks/pin_order_swapped.rst
	! tail -n +2 $(ECO_DIR)/checks/pin_order_swapped.rst | cmp -s $(ECO_PIN_TABLE).body -
	@echo "eco1-pin-order-check refused a table with two rows swapped"

# The committed views of release 1.1, beside release 1.0's in views/.
eco1-release-views: eco1-handoff
	@mkdir -p views/eco1
	cp $(ECO_HANDOFF)/l2pf.lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/l2pf_$(corner).lib) views/eco1/

# sign-off of the ECO level
# Release 1.0's layout and views are not needed here; the ECO's stages, its views and the project's checks on
# its layout are. The own checks run even when the command fails, and make then fails with it.
.PHONY: signoff-eco1
signoff-eco1: eco1-finish macro-libs eco1-handoff
	@status=0; $(SIGNOFF) run signoff/l2pf_eco1.toml -j 4 $(SIGNOFF_FLAGS) || status=$$?; \
	  $(MAKE) --no-print-directory eco1-checks eco1-drop-parts eco1-except-check eco1-pin-order-check || status=1; \
	  exit $$status

# Every check runs, and make fails at the end if one did.
eco1-checks: $(ECO_FINAL_GDS)
	@status=0; for check in $(ECO_CHECKS); do $(ECO_CHECK) $$check || status=1; done; exit $$status
