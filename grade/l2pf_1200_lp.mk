# 1.2 GHz grade with its power recovered (level l2pf_1200_lp)
# The same RTL, bench and model as the grade. The flow is the grade's with the settings and scripts in
# flow/l2pf_1200_lp/ on top: the tree's leaf buffers sized to their load, and spare cells for metal-only changes.
# The level's layout (trial lp10e) was built from the grade's RTL before the queue's line hold, and the mend comes
# as an ECO on that routed layout, so the flow builds lp10e from a copy of the RTL without the mend's patch and
# then runs ECO 1's stages with the grade's RTL.

LOW_POWER := l2pf_1200_lp
LOW_POWER_DIR := $(BUILD)/$(LOW_POWER)
LOW_POWER_RESULTS := $(LOW_POWER_DIR)/results/asap7/$(TOP)/$(VARIANT)

# sources of the ECO's start
LOW_POWER_START_DIR := $(LOW_POWER_DIR)/start
LOW_POWER_START_PATCHES := $(filter-out eco/line_hold.patch,$(ECO_PATCHES)) $(GRADE_PATCHES)
LOW_POWER_START_DESIGN := $(LOW_POWER_START_DIR)/design.json
LOW_POWER_START_RTL_FILES := $(patsubst rtl/%,$(LOW_POWER_START_DIR)/src/rtl/%,$(RTL_FILES))

$(LOW_POWER_START_DESIGN): design.json $(LOW_POWER_START_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/cells/*.sv model/*.sv) \
  scripts/eco_design.py
	rm -rf $(LOW_POWER_START_DIR)/src
	mkdir -p $(LOW_POWER_START_DIR)/src
	cp -r rtl tb model $(LOW_POWER_START_DIR)/src/
	for patch in $(LOW_POWER_START_PATCHES); do patch -p1 -s -d $(LOW_POWER_START_DIR)/src < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(LOW_POWER_START_DIR)/src $@ --period-ns 0.833

# workload activity
# The layout prices the power of the sustained workload, which the grade's bench runs on its RTL here with the
# block's ports written to a VCD. The run must pass, as it does in sign-off.
LOW_POWER_VCD := $(LOW_POWER_DIR)/power/workload.vcd
LOW_POWER_VCD_FILES = $(GRADE_RTL_FILES) $(wildcard macros/*.v) tb/cells/ICGx1_ASAP7_75t_R.sv \
  $(GRADE_DIR)/src/model/l2pf_model_pkg.sv $(GRADE_DIR)/src/tb/l2pf_tb.sv tb/power_vcd.sv
lp-workload: $(LOW_POWER_VCD)

$(LOW_POWER_VCD): $(GRADE_DESIGN) tb/power_vcd.sv
	@mkdir -p $(dir $@)
	$(SIM_RUN) $(abspath $(LOW_POWER_VCD_FILES)) --top l2pf_power_vcd +test=workload +period_ns=0.833 \
	  +vcd=$(abspath $@).new > $(LOW_POWER_DIR)/power/workload.log 2>&1 \
	  || { tail -20 $(LOW_POWER_DIR)/power/workload.log; exit 1; }
	grep -q "BENCH PASS" $(LOW_POWER_DIR)/power/workload.log
	mv $@.new $@

# Runs repeat exactly at a fixed thread count, so the level keeps its own.
LOW_POWER_THREADS := 6
LOW_POWER_MAKE = $(MAKE) --no-print-directory BUILD=$(LOW_POWER_DIR) THREADS=$(LOW_POWER_THREADS) \
  FLOW_CONFIG=flow/$(LOW_POWER)/config.mk \
  FLOW_CONFIG_FILES="flow/config.mk flow/$(GRADE)/config.mk flow/$(LOW_POWER)/config.mk" \
  SDC_DIR=constraints/$(GRADE) SIGNOFF_CONFIG=signoff/$(LOW_POWER).toml RTL_FILES="$(LOW_POWER_START_RTL_FILES)" \
  LEVEL_FLOORPLAN_SCRIPTS="$(GRADE_FLOORPLAN_SCRIPTS)" LEVEL_PLACE_SCRIPTS="$(LOW_POWER_PLACE_SCRIPTS)" \
  LEVEL_CTS_SCRIPTS="$(GRADE_CTS_SCRIPTS) $(LOW_POWER_CTS_SCRIPTS)" LEVEL_ROUTE_SCRIPTS="$(GRADE_ROUTE_SCRIPTS)" \
  INSERTION_WINDOW_fast="$(GRADE_WINDOW_fast)" INSERTION_WINDOW_typical="$(GRADE_WINDOW_typical)" \
  LEVEL_SETTINGS="grade/$(GRADE).mk grade/$(LOW_POWER).mk" LAYOUT_FIGURES_OPTIONS="$(GRADE_FIGURES_OPTIONS)" \
  POWER_TEST_VCD=$(abspath $(LOW_POWER_VCD))
LOW_POWER_PLACE_SCRIPTS := flow/$(LOW_POWER)/spares.tcl tools/hooks/power_test.tcl $(LOW_POWER_VCD)
LOW_POWER_CTS_SCRIPTS := flow/$(LOW_POWER)/clock_prepare.tcl flow/$(LOW_POWER)/clock_leaves.tcl
LOW_POWER_TARGETS := $(GRADE_STAGES) early picture
.PHONY: $(addprefix lp-,$(LOW_POWER_TARGETS)) lp-checks lp-workload

$(addprefix lp-,$(LOW_POWER_TARGETS)): lp-%: $(GRADE_DESIGN) $(LOW_POWER_START_DESIGN) $(LOW_POWER_VCD)
	$(LOW_POWER_MAKE) $*

# the queue's line hold
# ECO 1's stages on lp10e's routed layout, from its start netlist to the grade's RTL, in the level's folder line/
# with the level's settings. The project's checks, hand-off views and picture are those of the ECO's result, and
# the four-state reset check runs on the grade's RTL.
LOW_POWER_ECO_MAKE = $(LOW_POWER_MAKE) ECO=line ECO_DESIGN=$(GRADE_DESIGN) ECO_RTL_FILES="$(GRADE_RTL_FILES)" \
  ECO_SIGNOFF_CONFIG=signoff/$(LOW_POWER).toml
LOW_POWER_ECO_DIR := $(LOW_POWER_DIR)/line
LOW_POWER_ECO_CHECKS := check-route equiv scan-check check-floorplan check-wiring layout-figures insertion port-check \
  port-mean drop-parts
.PHONY: lp-line-finish lp-xcheck lp-handoff lp-route-picture lp-prune-stages lp-prune-checked \
  $(addprefix lp-,$(LOW_POWER_ECO_CHECKS))
lp-line-finish: $(GRADE_DESIGN) $(LOW_POWER_START_DESIGN) $(LOW_POWER_VCD)
	$(LOW_POWER_ECO_MAKE) eco1-finish

$(addprefix lp-,$(LOW_POWER_ECO_CHECKS)): lp-%: lp-line-finish
	$(LOW_POWER_ECO_MAKE) eco1-$*

lp-xcheck: $(GRADE_DESIGN)
	$(LOW_POWER_MAKE) RTL_FILES="$(GRADE_RTL_FILES)" xcheck

lp-handoff: lp-line-finish
	$(LOW_POWER_ECO_MAKE) eco1-handoff

lp-route-picture: lp-line-finish
	$(LOW_POWER_ECO_MAKE) eco1-picture

lp-prune-stages: lp-line-finish
	$(LOW_POWER_MAKE) prune-stages
	$(LOW_POWER_ECO_MAKE) eco1-prune-stages

lp-prune-checked: lp-line-finish
	$(LOW_POWER_MAKE) prune-checked
	$(LOW_POWER_ECO_MAKE) eco1-prune-checked

lp-checks: lp-line-finish
	@status=0; $(MAKE) --no-print-directory lp-xcheck || status=1; \
	  for check in $(LOW_POWER_ECO_CHECKS); do $(LOW_POWER_ECO_MAKE) eco1-$$check || status=1; done; exit $$status

# spare cells
# Every spare with its cell, name and place on the routed layout, for a later change in metal alone.
LOW_POWER_HANDOFF := $(LOW_POWER_ECO_DIR)/handoff
LOW_POWER_SPARES := $(LOW_POWER_HANDOFF)/l2pf_spares.txt
.PHONY: lp-spares
lp-spares: lp-line-finish
	@mkdir -p $(LOW_POWER_HANDOFF)
	LAYOUT_ODB=$(abspath $(LOW_POWER_ECO_DIR))/results/6_final.odb SPARE_REPORT=$(abspath $(LOW_POWER_SPARES)).new \
	  $(LAYOUT_SCRIPT_RUN) flow/$(LOW_POWER)/spare_report.tcl > $(LOW_POWER_HANDOFF)/spares.log 2>&1 \
	  || { tail -5 $(LOW_POWER_HANDOFF)/spares.log; exit 1; }
	mv $(LOW_POWER_SPARES).new $(LOW_POWER_SPARES)
	@grep "^spares:" $(LOW_POWER_HANDOFF)/spares.log

# hand-off views
# The LEF must keep release 1.0's pins, which the pin-order table of the integration notes shows.
LOW_POWER_PIN_TABLE := $(LOW_POWER_DIR)/checks/pin_order.rst
.PHONY: lp-pin-order-check lp-release-views signoff-lp lp-port-check-release-ratio ci-lp
lp-pin-order-check: lp-handoff
	@mkdir -p $(dir $(LOW_POWER_PIN_TABLE))
	python3 scripts/pin_order.py $(LOW_POWER_HANDOFF)/l2pf.lef $(LOW_POWER_PIN_TABLE) > /dev/null
	tail -n +2 $(LOW_POWER_PIN_TABLE) > $(LOW_POWER_PIN_TABLE).body
	tail -n +2 doc/pin_order.rst | cmp $(LOW_POWER_PIN_TABLE).body -
	@echo "lp-pin-order-check: the level's LEF gives the pin table of the integration notes"

lp-release-views: lp-handoff lp-spares
	@mkdir -p views/$(LOW_POWER)
	cp $(LOW_POWER_HANDOFF)/l2pf.lef $(foreach corner,$(HANDOFF_CORNERS),$(LOW_POWER_HANDOFF)/l2pf_$(corner).lib) \
	  $(LOW_POWER_SPARES) views/$(LOW_POWER)/

# port check at release 1.0's corner ratio, as for the grade
LOW_POWER_PORTS_RELEASE_RATIO := $(LOW_POWER_ECO_DIR)/reports/ports_release_ratio
lp-port-check-release-ratio: lp-line-finish
	NEIGHBOUR_RATIO=0.5442 $(LOW_POWER_ECO_MAKE) PORTS=$(LOW_POWER_PORTS_RELEASE_RATIO) eco1-port-check

# sign-off
# The command on the level's layout, then the project's checks on it, which run even when the command fails.
signoff-lp: lp-line-finish macro-libs lp-handoff lp-spares
	@status=0; $(SIGNOFF) run signoff/$(LOW_POWER).toml -j 4 $(SIGNOFF_FLAGS) || status=$$?; \
	  $(MAKE) --no-print-directory lp-checks lp-port-check-release-ratio grade-rtl-equiv lp-pin-order-check \
	  || status=1; exit $$status

# continuous integration
# The grade's checks on this level's layout after the ECO, with the spare report.
LOW_POWER_CI_TARGETS := lp-line-finish lp-xcheck lp-check-route lp-equiv lp-scan-check lp-check-floorplan lp-check-wiring \
  lp-layout-figures lp-insertion lp-port-check lp-port-check-release-ratio lp-early lp-pin-order-check lp-spares
LOW_POWER_CI_STEPS := lp-function $(LOW_POWER_CI_TARGETS) lp-rebuilt
ci-lp: macro-libs
	$(SIGNOFF) run signoff/$(LOW_POWER).toml -j $(LOW_POWER_THREADS) --only $(CI_CHECKS) --out $(BUILD)/signoff/lp-function
	$(MAKE) --no-print-directory lp-line-finish
	$(MAKE) --no-print-directory lp-prune-stages
	$(MAKE) --no-print-directory $(LOW_POWER_CI_TARGETS)
	$(MAKE) --no-print-directory lp-prune-checked
	$(SIGNOFF) run signoff/$(LOW_POWER).toml -j $(LOW_POWER_THREADS) --only frozen,rebuilt --out $(BUILD)/signoff/lp-rebuilt
