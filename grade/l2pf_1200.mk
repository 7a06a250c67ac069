# 1.2 GHz grade of release 1.1 (level l2pf_1200)
# The grade's RTL is release 1.1's patched copy with the patches in grade/ on top, in a copy of its own. Its bench
# and reference model are release 1.1's. The flow is release 1.0's Makefile run again in the grade's build folder
# with the grade's settings, constraints and sign-off configuration.

GRADE := l2pf_1200
GRADE_DIR := $(BUILD)/$(GRADE)
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_RTL_FILES := $(patsubst rtl/%,$(GRADE_DIR)/src/rtl/%,$(RTL_FILES))
GRADE_RESULTS := $(GRADE_DIR)/results/asap7/$(TOP)/$(VARIANT)
GRADE_FINAL_DEF := $(GRADE_RESULTS)/6_final.def

.PHONY: grade-sources
grade-sources: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(ECO_DESIGN) $(GRADE_PATCHES) scripts/eco_design.py
	rm -rf $(GRADE_DIR)/src
	mkdir -p $(GRADE_DIR)/src
	cp -r $(ECO_DIR)/src/rtl $(ECO_DIR)/src/tb $(ECO_DIR)/src/model $(GRADE_DIR)/src/
	for patch in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE_DIR)/src < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(GRADE_DIR)/src $@ --period-ns 0.833

# flow and checks
# The grade's results repeat at a fixed thread count, which is its own so that it can run beside release 1.0's
# eight threads.
GRADE_THREADS := 6
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_DIR) THREADS=$(GRADE_THREADS) FLOW_CONFIG=flow/$(GRADE)/config.mk \
  FLOW_CONFIG_FILES="flow/config.mk flow/$(GRADE)/config.mk" SDC_DIR=constraints/$(GRADE) \
  SIGNOFF_CONFIG=signoff/$(GRADE).toml RTL_FILES="$(GRADE_RTL_FILES)" \
  LEVEL_FLOORPLAN_SCRIPTS="$(GRADE_FLOORPLAN_SCRIPTS)" LEVEL_CTS_SCRIPTS="$(GRADE_CTS_SCRIPTS)" \
  LEVEL_ROUTE_SCRIPTS="$(GRADE_ROUTE_SCRIPTS)" \
  INSERTION_WINDOW_fast="$(GRADE_WINDOW_fast)" INSERTION_WINDOW_typical="$(GRADE_WINDOW_typical)" \
  LEVEL_SETTINGS=grade/$(GRADE).mk LAYOUT_FIGURES_OPTIONS="$(GRADE_FIGURES_OPTIONS)"
# The trunk's RVT buffers scale between corners otherwise than the builder's tree, so the fast and typical windows
# are the slow one scaled by the grade's own ratios of mean insertion (0.57 and 0.72 in trial gt6) and widened as
# release 1.0's are.
GRADE_WINDOW_fast := 155 230
GRADE_WINDOW_typical := 205 290
# The grade sits in release 1.0's outline, which the LEF fixes, and its repair at 833 ps adds cells, so its
# routed layout may fill up to 72 % of the core where release 1.0's own check allows 70 %. Trial g7 routed at
# 70.4 % with no overflow and no router violation.
GRADE_FIGURES_OPTIONS := --utilization-limit 0.72
GRADE_FLOORPLAN_SCRIPTS = $(sort $(wildcard flow/$(GRADE)/outline.tcl flow/$(GRADE)/pdn.tcl))
GRADE_CTS_SCRIPTS = $(sort $(wildcard flow/$(GRADE)/clock*.tcl tools/hooks/grade_clock*.tcl))
GRADE_ROUTE_SCRIPTS = flow/$(GRADE)/route_repair.tcl tools/hooks/repair_routed.tcl
GRADE_STAGES := synth floorplan place cts grt route finish
GRADE_CHECKS := xcheck check-route equiv scan-check check-floorplan check-wiring layout-figures insertion port-check \
  port-mean drop-parts
GRADE_TARGETS := $(GRADE_STAGES) $(GRADE_CHECKS) early picture route-picture handoff prune-stages prune-checked
.PHONY: $(addprefix grade-,$(GRADE_TARGETS)) grade-checks

$(addprefix grade-,$(GRADE_TARGETS)): grade-%: $(GRADE_DESIGN)
	$(GRADE_MAKE) $*

# Every check runs, and make fails at the end if one did.
grade-checks: $(GRADE_DESIGN)
	@status=0; for check in $(GRADE_CHECKS); do $(GRADE_MAKE) $$check || status=1; done; exit $$status

# the grade's RTL against release 1.1's
# The grade may change logic only where no port sees it, and its patch keeps every register, so both RTLs are
# flattened with the register files and the clock gate cell as black boxes and proved equal register by register.
# The self-test plants a wrong constant in the grade's copy and expects the proof to fail.
GRADE_RTL_EQUIV := $(GRADE_DIR)/rtl_equiv
GRADE_BLACK_BOXES := $(wildcard macros/fakeregfile_*.v) tb/cells/ICGx1_ASAP7_75t_R.sv
rtl_equiv_script = { \
  printf 'read_verilog -lib %s\n' $(abspath $(filter %.v,$(GRADE_BLACK_BOXES))); \
  printf 'read_verilog -lib -sv %s\n' $(abspath $(filter %.sv,$(GRADE_BLACK_BOXES))); \
  printf 'read_slang %s --top $(TOP)\nhierarchy -top $(TOP)\nproc\nflatten\nopt_clean\nrename $(TOP) gold\ndesign -stash gold\n' \
    "$(abspath $(ECO_RTL_FILES))"; \
  printf 'read_verilog -lib %s\n' $(abspath $(filter %.v,$(GRADE_BLACK_BOXES))); \
  printf 'read_verilog -lib -sv %s\n' $(abspath $(filter %.sv,$(GRADE_BLACK_BOXES))); \
  printf 'read_slang %s --top $(TOP)\nhierarchy -top $(TOP)\nproc\nflatten\nopt_clean\nrename $(TOP) gate\ndesign -stash gate\n' \
    "$(1)"; \
  printf 'design -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n'; \
  printf 'equiv_make gold gate equiv\nhierarchy -top equiv\nequiv_simple\nequiv_status -assert\n'; }
.PHONY: grade-rtl-equiv grade-rtl-equiv-selftest
grade-rtl-equiv: $(GRADE_DESIGN)
	@mkdir -p $(GRADE_RTL_EQUIV)
	$(call rtl_equiv_script,$(abspath $(GRADE_RTL_FILES))) > $(GRADE_RTL_EQUIV)/equiv.ys
	yosys -q -l $(GRADE_RTL_EQUIV)/equiv.log $(GRADE_RTL_EQUIV)/equiv.ys > /dev/null
	@grep "Equivalence successfully proven" $(GRADE_RTL_EQUIV)/equiv.log
	@echo "grade-rtl-equiv: the grade's RTL is equal to release 1.1's at every register and port"

grade-rtl-equiv-selftest: $(GRADE_DESIGN)
	@rm -rf $(GRADE_RTL_EQUIV)/fault
	@mkdir -p $(GRADE_RTL_EQUIV)/fault
	cp $(GRADE_RTL_FILES) $(GRADE_RTL_EQUIV)/fault/
	sed -i "s/13'h1ffe, 13)/13'h1ffc, 13)/" $(GRADE_RTL_EQUIV)/fault/l2pf_bank.sv
	grep -q "13'h1ffc, 13)" $(GRADE_RTL_EQUIV)/fault/l2pf_bank.sv
	$(call rtl_equiv_script,$(abspath $(addprefix $(GRADE_RTL_EQUIV)/fault/,$(notdir $(GRADE_RTL_FILES))))) \
	  > $(GRADE_RTL_EQUIV)/fault/equiv.ys
	! yosys -q -l $(GRADE_RTL_EQUIV)/fault/equiv.log $(GRADE_RTL_EQUIV)/fault/equiv.ys > /dev/null 2>&1
	grep -q "unproven \$$equiv cells" $(GRADE_RTL_EQUIV)/fault/equiv.log
	@echo "grade-rtl-equiv-selftest: a wrong constant in the stride compare was refused"

# hand-off views of the grade
# The grade's LEF must keep release 1.0's pins, which the pin-order table of the integration notes shows.
GRADE_HANDOFF := $(GRADE_DIR)/handoff
GRADE_PIN_TABLE := $(GRADE_DIR)/checks/pin_order.rst
.PHONY: grade-pin-order-check grade-release-views signoff-grade
grade-pin-order-check: grade-handoff
	@mkdir -p $(dir $(GRADE_PIN_TABLE))
	python3 scripts/pin_order.py $(GRADE_HANDOFF)/l2pf.lef $(GRADE_PIN_TABLE) > /dev/null
	tail -n +2 $(GRADE_PIN_TABLE) > $(GRADE_PIN_TABLE).body
	tail -n +2 doc/pin_order.rst | cmp $(GRADE_PIN_TABLE).body -
	@echo "grade-pin-order-check: the grade's LEF gives the pin table of the integration notes"

# The committed views of the grade, beside the releases' in views/.
grade-release-views: grade-handoff
	@mkdir -p views/$(GRADE)
	cp $(GRADE_HANDOFF)/l2pf.lef $(foreach corner,$(HANDOFF_CORNERS),$(GRADE_HANDOFF)/l2pf_$(corner).lib) views/$(GRADE)/

# sign-off of the grade
# The command on the grade's layout, then the project's checks on it. The own checks run even when the command
# fails, and make then fails with it.
signoff-grade: grade-finish macro-libs grade-handoff
	@status=0; $(SIGNOFF) run signoff/$(GRADE).toml -j 4 $(SIGNOFF_FLAGS) || status=$$?; \
	  $(MAKE) --no-print-directory grade-checks grade-port-check-release-ratio grade-rtl-equiv grade-pin-order-check \
	  || status=1; exit $$status

# port check at release 1.0's corner ratio
# The grade's trunk may scale between corners unlike the neighbours' trees, so the port paths are also timed with
# the neighbours at release 1.0's ratio of fast to slow mean insertion (run r3: 184.8 / 339.6 ps).
GRADE_PORTS_RELEASE_RATIO := $(GRADE_DIR)/reports/asap7/$(TOP)/$(VARIANT)/ports_release_ratio
.PHONY: grade-port-check-release-ratio
grade-port-check-release-ratio: $(GRADE_DESIGN)
	NEIGHBOUR_RATIO=0.5442 $(GRADE_MAKE) PORTS=$(GRADE_PORTS_RELEASE_RATIO) port-check

# continuous integration of the grade
# Sign-off's function checks on the grade's RTL, the proof against release 1.1's RTL and its self-test, the flow at
# full size through detailed routing and the GDS, the route check against signoff/pending, the equivalence of the
# routed netlist, the early sign-off on the placed DEF, the project's layout checks, the hand-off views with the
# pin table, and sign-off's frozen and rebuilt checks. make ci runs it beside the releases' part.
GRADE_CI_TARGETS := grade-rtl-equiv grade-rtl-equiv-selftest grade-finish grade-xcheck grade-check-route grade-equiv \
  grade-scan-check grade-check-floorplan grade-check-wiring grade-layout-figures grade-insertion grade-port-check \
  grade-port-check-release-ratio grade-early grade-pin-order-check
GRADE_CI_STEPS := grade-function $(GRADE_CI_TARGETS) grade-rebuilt
.PHONY: ci-grade
ci-grade: macro-libs
	$(SIGNOFF) run signoff/$(GRADE).toml -j $(GRADE_THREADS) --only $(CI_CHECKS) --out $(BUILD)/signoff/grade-function
	$(MAKE) --no-print-directory grade-finish
	$(MAKE) --no-print-directory grade-prune-stages
	$(MAKE) --no-print-directory $(GRADE_CI_TARGETS)
	$(MAKE) --no-print-directory grade-prune-checked
	$(SIGNOFF) run signoff/$(GRADE).toml -j $(GRADE_THREADS) --only frozen,rebuilt --out $(BUILD)/signoff/grade-rebuilt
