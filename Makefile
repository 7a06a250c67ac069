# l2pf: synthesis, floorplan and placement on ASAP7

BUILD ?= build
THREADS ?= 8
BANKS ?= 16
SYNTH_EFFORT ?= medium
VARIANT ?= base
TOP := l2pf

include tools/tools.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RESULTS := $(BUILD)/results/asap7/$(TOP)/$(VARIANT)
REPORTS := $(BUILD)/reports/asap7/$(TOP)/$(VARIANT)
LOGS := $(BUILD)/logs/asap7/$(TOP)/$(VARIANT)
STAMPS := $(BUILD)/stamps

.PHONY: all synth floorplan place cts grt route finish picture early check-route check-route-selftest check-floorplan check-floorplan-selftest check-flow-selftest model ci tools-check clean FORCE
all: place

# stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so make redoes a stage
# when what it reads changes, not when a date moves.
define write_stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each stage hashes only the common part of the flow settings and its own, so that a placement setting leaves
# the floorplan as it is.
config_section = $(STAMPS)/config-$(1).txt
$(STAMPS)/config-%.txt: flow/config.mk FORCE
	@mkdir -p $(STAMPS)
	@awk '/^# [a-z]+$$/ { keep = ($$2 == "common" || $$2 == "$*") } keep' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# sources
RTL_FILES ?= $(filter-out macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
REGISTER_FILES := fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64
MACRO_LIBS := $(foreach macro,$(REGISTER_FILES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SYNTH_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(REGISTER_FILES),$(PLATFORM_DIR)/lef/$(macro).lef)
# Synthesis takes only flops that have a scan twin, and leaves the scan flops and clock gates to the layout.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*

# synthesis
NETLIST := $(BUILD)/synth/$(TOP).v
synth: $(NETLIST)

$(STAMPS)/synth: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json lists no files"; exit 1; }
	$(call write_stamp,$(RTL_FILES) constraints/func.sdc tools/synth.tcl,BANKS=$(BANKS) SYNTH_EFFORT=$(SYNTH_EFFORT) "$(SYNTH_DONT_USE)")

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(BUILD)/synth/reports
	rm -rf $(BUILD)/synth/stages
	THREADS=$(THREADS) TOP=$(TOP) BANKS=$(BANKS) SYNTH_EFFORT=$(SYNTH_EFFORT) RTL_FILES="$(abspath $(RTL_FILES))" \
	SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SYNTH_LEFS="$(SYNTH_LEFS)" \
	SDC=$(CURDIR)/constraints/func.sdc NETLIST=$(abspath $@).new \
	SYNTH_STAGES=$(abspath $(BUILD))/synth/stages SYNTH_REPORTS=$(abspath $(BUILD))/synth/reports \
	$(SYNTH_RUN) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	mv $@.new $@
	@grep -h "cells\|area\|slack" $(BUILD)/synth/reports/results.txt

# floorplan
FLOORPLAN_SCRIPTS := flow/outline.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/regions.tcl \
  flow/pdn.tcl flow/supply_check.tcl flow/checks.tcl flow/layer_rc.tcl
floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan: $(NETLIST) $(call config_section,floorplan) FORCE
	$(call write_stamp,$(NETLIST) $(call config_section,floorplan) constraints/func.sdc constraints/layout.sdc $(FLOORPLAN_SCRIPTS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/layout.sdc $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_RUN) do-1_synth do-floorplan

# placement
PLACE_SCRIPTS := flow/scan_stitch.tcl flow/regions_release.tcl flow/place_report.tcl flow/checks.tcl flow/layer_rc.tcl
PLACED_DEF := $(RESULTS)/3_place.def
place: $(PLACED_DEF)

$(STAMPS)/place: $(STAMPS)/floorplan $(call config_section,placement) FORCE
	$(call write_stamp,$(STAMPS)/floorplan $(call config_section,placement) $(PLACE_SCRIPTS))

$(PLACED_DEF): $(STAMPS)/place $(RESULTS)/2_floorplan.odb
	$(LAYOUT_RUN) do-place
	@cat $(REPORTS)/place_summary.txt

# clock tree
CTS_SCRIPTS := flow/cts_prepare.tcl flow/cts_finish.tcl flow/layer_rc.tcl constraints/layout.sdc constraints/func.sdc
CTS_DB := $(RESULTS)/4_cts.odb
cts: $(CTS_DB)

$(STAMPS)/cts: $(STAMPS)/place $(call config_section,cts) FORCE
	$(call write_stamp,$(STAMPS)/place $(call config_section,cts) $(CTS_SCRIPTS))

$(CTS_DB): $(STAMPS)/cts $(PLACED_DEF)
	$(LAYOUT_RUN) do-cts

# routing
# Global routing is a target of its own, since ideas are judged there before the long detailed routing.
GRT_DB := $(RESULTS)/5_1_grt.odb
ROUTE_DB := $(RESULTS)/5_route.odb
grt: $(GRT_DB)
route: $(ROUTE_DB)

$(STAMPS)/route: $(STAMPS)/cts $(call config_section,route) FORCE
	$(call write_stamp,$(STAMPS)/cts $(call config_section,route))

$(GRT_DB): $(STAMPS)/route $(CTS_DB)
	$(LAYOUT_RUN) do-5_1_grt

$(ROUTE_DB): $(GRT_DB)
	$(LAYOUT_RUN) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# fill, final report and GDS
FINAL_DEF := $(RESULTS)/6_final.def
FINAL_GDS := $(RESULTS)/6_final.gds
finish: $(FINAL_GDS)

$(STAMPS)/finish: $(STAMPS)/route $(call config_section,finish) FORCE
	$(call write_stamp,$(STAMPS)/route $(call config_section,finish))

$(FINAL_DEF): $(STAMPS)/finish $(ROUTE_DB)
	$(LAYOUT_RUN) do-finish

$(FINAL_GDS): $(FINAL_DEF)
	$(LAYOUT_RUN) do-gds

# picture
PICTURE := $(REPORTS)/place_density.png
picture: $(PICTURE)

$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	PLACED_DEF=$(abspath $(PLACED_DEF)) PICTURE_DIR=$(abspath $(REPORTS)) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD_RUN) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail $(LOGS)/picture.log; exit 1; }
	@echo "pictures: $(REPORTS)/place.png $@"

# checks
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --config flow/config.mk --platform $(PLATFORM_DIR) --banks $(BANKS)
check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_CHECK) $(PLACED_DEF)

# The self-test turns one macro of the placed design and expects the check to refuse it.
check-floorplan-selftest: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --turn-macro $(PLACED_DEF) $(BUILD)/checks/turned.def
	! $(FLOORPLAN_CHECK) $(BUILD)/checks/turned.def > $(BUILD)/checks/turned.log 2>&1
	grep -q "orientation" $(BUILD)/checks/turned.log
	@echo "check_floorplan refused the turned macro"

# The flow's stop checks, each on the saved floorplan as it is and then on one planted fault, which it must refuse
# with its own message.
FLOW_SELFTEST := $(BUILD)/checks/flow
flow_selftest = FLOW_SCRIPTS=$(CURDIR)/flow FUNC_SDC=$(CURDIR)/constraints/func.sdc LAYOUT_SDC=$(CURDIR)/constraints/layout.sdc LIB_FILES="$(SYNTH_LIBS) $(MACRO_LIBS)" \
  FLOORPLAN_ODB=$(abspath $(RESULTS))/2_floorplan.odb FAULT_DIR=$(abspath $(FLOW_SELFTEST)) CHECK=$(1) FAULT=$(2) \
  $(LAYOUT_SCRIPT_RUN) flow/checks_selftest.tcl > $(FLOW_SELFTEST)/$(1)-$(2).log 2>&1

define flow_selftest_pass
	@$(call flow_selftest,$(1),none) || { tail -5 $(FLOW_SELFTEST)/$(1)-none.log; exit 1; }
	@echo "$(1): passed the saved floorplan"
endef

define flow_selftest_refusal
	@! $(call flow_selftest,$(1),$(2)) || { echo "$(1): passed $(2)"; exit 1; }
	@grep -q "$(3)" $(FLOW_SELFTEST)/$(1)-$(2).log || { tail -5 $(FLOW_SELFTEST)/$(1)-$(2).log; exit 1; }
	@echo "$(1): refused $(2)"
endef

check-flow-selftest: $(RESULTS)/2_floorplan.odb
	@mkdir -p $(FLOW_SELFTEST)
	$(call flow_selftest_pass,constraints)
	$(call flow_selftest_refusal,constraints,missing_port,names objects that the netlist lacks)
	$(call flow_selftest_refusal,constraints,open_output,check_setup reports gaps)
	$(call flow_selftest_pass,macros)
	$(call flow_selftest_refusal,macros,off_grid,is off the placement grid)
	$(call flow_selftest_refusal,macros,unfixed,is not fixed)
	$(call flow_selftest_refusal,macros,overlap,overlaps)
	$(call flow_selftest_pass,supplies)
	$(call flow_selftest_refusal,supplies,open_supply,supply pins on no net)
	$(call flow_selftest_refusal,supplies,broken_grid,Check connectivity failed)
	@echo "check-flow-selftest: 3 checks passed the floorplan and refused 7 faults"

# The routed layout against signoff/pending: a router DRC violation or a negative slack of the flow's last report
# fails unless a row there lists it, and a listed row that is met fails too.
ROUTE_CHECK = python3 scripts/check_route.py --drc $(REPORTS)/5_route_drc.rpt --metrics $(LOGS)/6_report.json
check-route: $(FINAL_DEF)
	$(ROUTE_CHECK) --pending signoff/pending

# The self-test gives the check a report with one negative slack and no pending rows.
check-route-selftest: $(FINAL_DEF)
	@mkdir -p $(BUILD)/checks
	python3 -c 'import json, sys; m = json.load(open(sys.argv[1])); m["finish__timing__setup__ws"] = -1.0; json.dump(m, open(sys.argv[2], "w"))' \
	  $(LOGS)/6_report.json $(BUILD)/checks/flow-negative.json
	: > $(BUILD)/checks/pending-empty
	! python3 scripts/check_route.py --drc $(REPORTS)/5_route_drc.rpt --metrics $(BUILD)/checks/flow-negative.json \
	  --pending $(BUILD)/checks/pending-empty > $(BUILD)/checks/flow-negative.log
	grep -q "flow_setup .*FAIL" $(BUILD)/checks/flow-negative.log
	@echo "check_route refused a negative setup slack that no pending row lists"

early: $(PLACED_DEF)
	$(SIGNOFF_EARLY) $(PLACED_DEF) --out $(BUILD)/signoff/early

clean:
	rm -rf $(BUILD)/synth $(BUILD)/results $(BUILD)/reports $(BUILD)/logs $(BUILD)/objects $(STAMPS) \
	  $(BUILD)/checks $(BUILD)/signoff/early

# protocol models
# The squash recovery models run outside CI: they take about seven minutes on four threads.
model:
	$(MAKE) -C protocol BUILD=$(abspath $(BUILD))/protocol THREADS=$(THREADS) model broken stale

# continuous integration
# The sign-off command's function checks on the RTL and bench, then the flow at full size as far as it goes, the
# early sign-off on the placed design and the floorplan check. Anything that fails stops the run.
CI_CHECKS ?= lock,design,bench,mutants
ci: tools-check
	$(SIGNOFF) run signoff/l2pf.toml -j $(THREADS) --only $(CI_CHECKS) --out $(BUILD)/signoff/function
	$(MAKE) --no-print-directory xcheck xcheck-selftest place check-floorplan check-floorplan-selftest check-flow-selftest early
	@echo "ci: 8 passed, 0 failed"

# four-state reset check
# With every register unknown at the start, no control output may stay unknown once reset has acted, and
# the gated registers must read back their reset values.
XCHECK_FILES = $(RTL_FILES) $(wildcard macros/*.v) tb/cells/ICGx1_ASAP7_75t_R.sv tb/reset_xcheck_tb.sv
XCHECK_BAD := $(BUILD)/checks/xcheck-bad
xcheck:
	@mkdir -p $(BUILD)/checks
	$(SIM_RUN) $(abspath $(XCHECK_FILES)) --top l2pf_reset_xcheck_tb > $(BUILD)/checks/xcheck.log 2>&1 || { tail -20 $(BUILD)/checks/xcheck.log; exit 1; }
	@grep -q "XCHECK PASS" $(BUILD)/checks/xcheck.log
	@echo "xcheck: no control output unknown after reset"

# The self-test keeps the counters' clock gates closed during reset and expects the check to see it.
xcheck-selftest:
	@mkdir -p $(XCHECK_BAD)
	sed 's/((|increment\[counter\]) || !reset_n)/(|increment[counter])/' rtl/l2pf_cfg.sv > $(XCHECK_BAD)/l2pf_cfg.sv
	! cmp -s rtl/l2pf_cfg.sv $(XCHECK_BAD)/l2pf_cfg.sv
	! $(SIM_RUN) $(abspath $(subst rtl/l2pf_cfg.sv,$(XCHECK_BAD)/l2pf_cfg.sv,$(XCHECK_FILES))) --top l2pf_reset_xcheck_tb > $(XCHECK_BAD).log 2>&1
	grep -q "XCHECK register" $(XCHECK_BAD).log
	@echo "xcheck refused counters whose clock gates stay closed during reset"
