# 1.2 GHz grade with its power recovered (level l2pf_1200_lp)
# The same RTL, bench and model as the grade, from the grade's source copy. The flow is the grade's with the
# settings and scripts in flow/l2pf_1200_lp/ on top: the tree's leaf buffers sized to their load, and spare
# cells for metal-only changes.

LOW_POWER := l2pf_1200_lp
LOW_POWER_DIR := $(BUILD)/$(LOW_POWER)
LOW_POWER_RESULTS := $(LOW_POWER_DIR)/results/asap7/$(TOP)/$(VARIANT)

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
  SDC_DIR=constraints/$(GRADE) SIGNOFF_CONFIG=signoff/$(LOW_POWER).toml RTL_FILES="$(GRADE_RTL_FILES)" \
  LEVEL_FLOORPLAN_SCRIPTS="$(GRADE_FLOORPLAN_SCRIPTS)" LEVEL_PLACE_SCRIPTS="$(LOW_POWER_PLACE_SCRIPTS)" \
  LEVEL_CTS_SCRIPTS="$(GRADE_CTS_SCRIPTS) $(LOW_POWER_CTS_SCRIPTS)" LEVEL_ROUTE_SCRIPTS="$(GRADE_ROUTE_SCRIPTS)" \
  INSERTION_WINDOW_fast="$(GRADE_WINDOW_fast)" INSERTION_WINDOW_typical="$(GRADE_WINDOW_typical)" \
  LEVEL_SETTINGS="grade/$(GRADE).mk grade/$(LOW_POWER).mk" LAYOUT_FIGURES_OPTIONS="$(GRADE_FIGURES_OPTIONS)" \
  POWER_TEST_VCD=$(abspath $(LOW_POWER_VCD))
LOW_POWER_PLACE_SCRIPTS := flow/$(LOW_POWER)/spares.tcl tools/hooks/power_test.tcl $(LOW_POWER_VCD)
LOW_POWER_CTS_SCRIPTS := flow/$(LOW_POWER)/clock_prepare.tcl flow/$(LOW_POWER)/clock_leaves.tcl
LOW_POWER_TARGETS := $(GRADE_STAGES) $(GRADE_CHECKS) early picture route-picture handoff prune-stages prune-checked
.PHONY: $(addprefix lp-,$(LOW_POWER_TARGETS)) lp-checks lp-workload

$(addprefix lp-,$(LOW_POWER_TARGETS)): lp-%: $(GRADE_DESIGN) $(LOW_POWER_VCD)
	$(LOW_POWER_MAKE) $*

lp-checks: $(GRADE_DESIGN) $(LOW_POWER_VCD)
	@status=0; for check in $(GRADE_CHECKS); do $(LOW_POWER_MAKE) $$check || status=1; done; exit $$status

# spare cells
# Every spare with its cell, name and place on the routed layout, for a later change in metal alone.
LOW_POWER_SPARES := $(LOW_POWER_DIR)/handoff/l2pf_spares.txt
.PHONY: lp-spares
lp-spares: $(LOW_POWER_SPARES)

$(LOW_POWER_SPARES): $(LOW_POWER_RESULTS)/6_final.odb flow/$(LOW_POWER)/spare_report.tcl
	@mkdir -p $(dir $@)
	LAYOUT_ODB=$(abspath $<) SPARE_REPORT=$(abspath $@).new $(LAYOUT_SCRIPT_RUN) flow/$(LOW_POWER)/spare_report.tcl \
	  > $(LOW_POWER_DIR)/handoff/spares.log 2>&1 || { tail -5 $(LOW_POWER_DIR)/handoff/spares.log; exit 1; }
	mv $@.new $@
	@grep "^spares:" $(LOW_POWER_DIR)/handoff/spares.log

# hand-off views
# The LEF must keep release 1.0's pins, which the pin-order table of the integration notes shows.
LOW_POWER_HANDOFF := $(LOW_POWER_DIR)/handoff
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
LOW_POWER_PORTS_RELEASE_RATIO := $(LOW_POWER_DIR)/reports/asap7/$(TOP)/$(VARIANT)/ports_release_ratio
lp-port-check-release-ratio: $(GRADE_DESIGN)
	NEIGHBOUR_RATIO=0.5442 $(LOW_POWER_MAKE) PORTS=$(LOW_POWER_PORTS_RELEASE_RATIO) port-check

# sign-off
# The command on the level's layout, then the project's checks on it, which run even when the command fails.
signoff-lp: lp-finish macro-libs lp-handoff lp-spares
	@status=0; $(SIGNOFF) run signoff/$(LOW_POWER).toml -j 4 $(SIGNOFF_FLAGS) || status=$$?; \
	  $(MAKE) --no-print-directory lp-checks lp-port-check-release-ratio grade-rtl-equiv lp-pin-order-check \
	  || status=1; exit $$status

# continuous integration
# The grade's checks on this level's layout, with the spare report.
LOW_POWER_CI_TARGETS := lp-finish lp-xcheck lp-check-route lp-equiv lp-scan-check lp-check-floorplan lp-check-wiring \
  lp-layout-figures lp-insertion lp-port-check lp-port-check-release-ratio lp-early lp-pin-order-check lp-spares
LOW_POWER_CI_STEPS := lp-function $(LOW_POWER_CI_TARGETS) lp-rebuilt
ci-lp: macro-libs
	$(SIGNOFF) run signoff/$(LOW_POWER).toml -j $(LOW_POWER_THREADS) --only $(CI_CHECKS) --out $(BUILD)/signoff/lp-function
	$(MAKE) --no-print-directory lp-finish
	$(MAKE) --no-print-directory lp-prune-stages
	$(MAKE) --no-print-directory $(LOW_POWER_CI_TARGETS)
	$(MAKE) --no-print-directory lp-prune-checked
	$(SIGNOFF) run signoff/$(LOW_POWER).toml -j $(LOW_POWER_THREADS) --only frozen,rebuilt --out $(BUILD)/signoff/lp-rebuilt
