# l2pf: synthesis, floorplan and placement on ASAP7

BUILD ?= build
THREADS ?= 8
BANKS ?= 16
SYNTH_EFFORT ?= medium
VARIANT ?= base
TOP := l2pf

# Another level (the 1.2 GHz grade) runs this file with its own settings, constraints and sign-off configuration,
# names its own scripts of each stage in LEVEL_FLOORPLAN_SCRIPTS, LEVEL_PLACE_SCRIPTS, LEVEL_CTS_SCRIPTS and
# LEVEL_ROUTE_SCRIPTS, and the file that sets its check settings in LEVEL_SETTINGS.
FLOW_CONFIG ?= flow/config.mk
FLOW_CONFIG_FILES ?= $(FLOW_CONFIG)
SDC_DIR ?= constraints
SIGNOFF_CONFIG ?= signoff/l2pf.toml
PENDING ?= signoff/pending

include tools/tools.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RESULTS := $(BUILD)/results/asap7/$(TOP)/$(VARIANT)
REPORTS := $(BUILD)/reports/asap7/$(TOP)/$(VARIANT)
LOGS := $(BUILD)/logs/asap7/$(TOP)/$(VARIANT)
STAMPS := $(BUILD)/stamps

.PHONY: eco-sources all synth floorplan place cts grt route finish picture route-picture early check-route check-route-selftest check-floorplan check-floorplan-selftest check-flow-selftest scan-check scan-check-selftest equiv equiv-selftest layout-figures layout-figures-selftest check-wiring check-wiring-selftest insertion insertion-selftest port-check port-check-selftest port-mean macro-libs macro-libs-selftest handoff handoff-check handoff-check-selftest view-compare view-compare-selftest release-views pin-order pin-order-check pin-order-check-selftest signoff model ci tools-check clean FORCE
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
$(STAMPS)/config-%.txt: $(FLOW_CONFIG_FILES) FORCE
	@mkdir -p $(STAMPS)
	@awk '/^# [a-z]+$$/ { keep = ($$2 == "common" || $$2 == "$*") } keep' $(FLOW_CONFIG_FILES) > $@.new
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
	$(call write_stamp,$(RTL_FILES) $(SDC_DIR)/func.sdc tools/synth.tcl,BANKS=$(BANKS) SYNTH_EFFORT=$(SYNTH_EFFORT) "$(SYNTH_DONT_USE)")

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(BUILD)/synth/reports
	rm -rf $(BUILD)/synth/stages
	THREADS=$(THREADS) TOP=$(TOP) BANKS=$(BANKS) SYNTH_EFFORT=$(SYNTH_EFFORT) RTL_FILES="$(abspath $(RTL_FILES))" \
	SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SYNTH_LEFS="$(SYNTH_LEFS)" \
	SDC=$(CURDIR)/$(SDC_DIR)/func.sdc NETLIST=$(abspath $@).new \
	SYNTH_STAGES=$(abspath $(BUILD))/synth/stages SYNTH_REPORTS=$(abspath $(BUILD))/synth/reports \
	$(SYNTH_RUN) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	mv $@.new $@
	@grep -h "cells\|area\|slack" $(BUILD)/synth/reports/results.txt

# floorplan
FLOORPLAN_SCRIPTS := flow/outline.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/regions.tcl \
  flow/pdn.tcl flow/supply_check.tcl flow/checks.tcl flow/layer_rc.tcl $(LEVEL_FLOORPLAN_SCRIPTS)
floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan: $(NETLIST) $(call config_section,floorplan) FORCE
	$(call write_stamp,$(NETLIST) $(call config_section,floorplan) $(SDC_DIR)/func.sdc $(SDC_DIR)/layout.sdc $(FLOORPLAN_SCRIPTS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_DIR)/layout.sdc $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_RUN) do-1_synth do-floorplan

# placement
PLACE_SCRIPTS := flow/before_repair.tcl flow/scan_stitch.tcl flow/port_cells.tcl flow/regions_release.tcl flow/place_report.tcl flow/checks.tcl flow/layer_rc.tcl \
  $(LEVEL_PLACE_SCRIPTS)
PLACED_DEF := $(RESULTS)/3_place.def
place: $(PLACED_DEF)

$(STAMPS)/place: $(STAMPS)/floorplan $(call config_section,placement) FORCE
	$(call write_stamp,$(STAMPS)/floorplan $(call config_section,placement) $(PLACE_SCRIPTS))

$(PLACED_DEF): $(STAMPS)/place $(RESULTS)/2_floorplan.odb
	$(LAYOUT_RUN) do-place
	@cat $(REPORTS)/place_summary.txt

# clock tree
CTS_SCRIPTS := flow/cts_prepare.tcl flow/cts_finish.tcl tools/hooks/tree_even.tcl flow/layer_rc.tcl $(SDC_DIR)/layout.sdc \
  $(SDC_DIR)/func.sdc $(LEVEL_CTS_SCRIPTS)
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

ROUTE_SCRIPTS := flow/route_eco.tcl tools/hooks/route_incremental.tcl $(LEVEL_ROUTE_SCRIPTS)
$(STAMPS)/route: $(STAMPS)/cts $(call config_section,route) FORCE
	$(call write_stamp,$(STAMPS)/cts $(call config_section,route) $(ROUTE_SCRIPTS))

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

ROUTE_PICTURE := $(REPORTS)/route.png
LAYOUT_PICTURE := $(REPORTS)/layout.png
route-picture: $(ROUTE_PICTURE) $(LAYOUT_PICTURE)

$(ROUTE_PICTURE): $(FINAL_DEF) flow/picture.tcl
	ROUTED_DEF=$(abspath $(FINAL_DEF)) PICTURE_DIR=$(abspath $(REPORTS)) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD_RUN) flow/picture.tcl > $(LOGS)/picture_route.log 2>&1 || { tail $(LOGS)/picture_route.log; exit 1; }
	@echo "picture: $@"

# The display controls, highlights and selection work only in the GUI, which runs offscreen here.
$(LAYOUT_PICTURE): $(FINAL_DEF) flow/layout_picture.tcl
	ROUTED_DEF=$(abspath $(FINAL_DEF)) PICTURE_DIR=$(abspath $(REPORTS)) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD_RUN) -gui flow/layout_picture.tcl > $(LOGS)/picture_layout.log 2>&1 || { tail $(LOGS)/picture_layout.log; exit 1; }
	@echo "picture: $@"

# checks
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py $(addprefix --config ,$(FLOW_CONFIG_FILES)) --platform $(PLATFORM_DIR) --banks $(BANKS)
check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_CHECK) $(PLACED_DEF)

# The self-test turns one macro of the placed design, breaks a chain and moves a port cell inland, and expects the
# check to refuse each.
check-floorplan-selftest: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --turn-macro $(PLACED_DEF) $(BUILD)/checks/turned.def
	! $(FLOORPLAN_CHECK) $(BUILD)/checks/turned.def > $(BUILD)/checks/turned.log 2>&1
	grep -q "orientation" $(BUILD)/checks/turned.log
	@echo "check_floorplan refused the turned macro"
	python3 scripts/check_floorplan.py --break-chain $(PLACED_DEF) $(BUILD)/checks/broken_chain.def
	! $(FLOORPLAN_CHECK) $(BUILD)/checks/broken_chain.def > $(BUILD)/checks/broken_chain.log 2>&1
	grep -q "lie on no chain" $(BUILD)/checks/broken_chain.log
	@echo "check_floorplan refused the broken chain"
	python3 scripts/check_floorplan.py --move-port-cell $(PLACED_DEF) $(BUILD)/checks/moved_port_cell.def
	! $(FLOORPLAN_CHECK) $(BUILD)/checks/moved_port_cell.def > $(BUILD)/checks/moved_port_cell.log 2>&1
	grep -q "pin squash_valid has its port cell .* beyond" $(BUILD)/checks/moved_port_cell.log
	@echo "check_floorplan refused a port cell 50 um from its pin"

# The flow's stop checks, each on the saved floorplan as it is and then on one planted fault, which it must refuse
# with its own message.
FLOW_SELFTEST := $(BUILD)/checks/flow
flow_selftest = FLOW_SCRIPTS=$(CURDIR)/flow FUNC_SDC=$(CURDIR)/$(SDC_DIR)/func.sdc LAYOUT_SDC=$(CURDIR)/$(SDC_DIR)/layout.sdc LIB_FILES="$(SYNTH_LIBS) $(MACRO_LIBS)" \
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

# register-file views for sign-off
# The kit's views without their placeholder power, so that the power and drop analysis counts each register
# file at the specification's figure alone. Timing is the kit's.
MACRO_SIGNOFF_LIBS := $(foreach macro,$(REGISTER_FILES),$(BUILD)/macros/$(macro).lib)
macro-libs: $(MACRO_SIGNOFF_LIBS)

$(BUILD)/macros/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/macro_lib.py
	@mkdir -p $(BUILD)/macros
	python3 scripts/macro_lib.py $< $@

# The self-test hands it a view with its power groups already gone and expects a refusal.
macro-libs-selftest: $(MACRO_SIGNOFF_LIBS)
	! python3 scripts/macro_lib.py $(BUILD)/macros/fakeregfile_32x46.lib $(BUILD)/macros/unpowered.lib.new
	@echo "macro_lib refused a view without power groups"

# whole sign-off
# The sign-off command on the routed layout (one run at a time: it takes about 36 GB), then the project's own
# checks. Only SIGNOFF PASS with every check below passing is signed off. SIGNOFF_FLAGS=--record has the run
# write runs/signoff.csv. The hand-off views come first, because sign-off compares the committed ones with them.
# The own checks run even when the command fails, and make then fails with it.
SIGNOFF_FLAGS ?=
# make signoff runs release 1.0's level, then the ECO's (signoff-eco1, in eco/eco1.mk), the grade's
# (signoff-grade, in grade/l2pf_1200.mk) and the low-power level's (signoff-lp, in grade/l2pf_1200_lp.mk), and
# fails if any does.
.PHONY: signoff-l2pf
signoff:
	@status=0; $(MAKE) --no-print-directory signoff-l2pf || status=1; \
	  $(MAKE) --no-print-directory signoff-eco1 || status=1; \
	  $(MAKE) --no-print-directory signoff-grade || status=1; \
	  $(MAKE) --no-print-directory signoff-lp || status=1; exit $$status

signoff-l2pf: finish macro-libs handoff
	@status=0; $(SIGNOFF) run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) || status=$$?; \
	  $(MAKE) --no-print-directory xcheck check-route equiv scan-check check-floorplan check-wiring layout-figures \
	  insertion port-check port-mean drop-parts drop-parts-selftest handoff pin-order-check || status=1; exit $$status

# The routed layout against signoff/pending: a router DRC violation or a negative slack of the flow's last report
# fails unless a row there lists it, and a listed row that is met fails too.
ROUTE_CHECK = python3 scripts/check_route.py --drc $(REPORTS)/5_route_drc.rpt --metrics $(LOGS)/6_report.json
check-route: $(FINAL_DEF)
	$(ROUTE_CHECK) --pending $(PENDING)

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

early: $(PLACED_DEF) macro-libs
	$(SIGNOFF_EARLY) $(PLACED_DEF) --out $(BUILD)/signoff/early

clean:
	rm -rf $(BUILD)/synth $(BUILD)/results $(BUILD)/reports $(BUILD)/logs $(BUILD)/objects $(STAMPS) \
	  $(BUILD)/checks $(BUILD)/signoff/early

# layout figures
# Utilization, SLVT share, hold-buffer share of cell area and chain balance of the routed layout.
LAYOUT_FIGURES = python3 scripts/layout_figures.py --platform $(PLATFORM_DIR) $(LAYOUT_FIGURES_OPTIONS)
FIGURE_LOGS := $(LOGS)/4_1_cts.log $(LOGS)/5_1_grt.log

layout-figures: $(FINAL_DEF)
	$(LAYOUT_FIGURES) $(FINAL_DEF) --json $(REPORTS)/layout_figures.json $(addprefix --log ,$(FIGURE_LOGS))

# The self-test swaps logic cells to SLVT until they make up 40 % and expects the SLVT line to fail.
layout-figures-selftest: $(PLACED_DEF)
	@mkdir -p $(BUILD)/checks
	$(LAYOUT_FIGURES) --swap-slvt 0.40 $(PLACED_DEF) $(BUILD)/checks/slvt.def
	! $(LAYOUT_FIGURES) $(BUILD)/checks/slvt.def > $(BUILD)/checks/slvt.log 2>&1
	grep -q "^SLVT share .* FAIL" $(BUILD)/checks/slvt.log
	@echo "layout_figures refused 40 % SLVT cells"

# routing layers of the routed DEF
check-wiring: $(FINAL_DEF)
	$(FLOORPLAN_CHECK) --routed $(FINAL_DEF)

# The self-test moves one M3 wire to M8, and in a second copy to M1, and expects the check to refuse both.
check-wiring-selftest: $(FINAL_DEF)
	@mkdir -p $(BUILD)/checks
	python3 scripts/check_floorplan.py --stray-wire M8 $(FINAL_DEF) $(BUILD)/checks/wire_m8.def
	! $(FLOORPLAN_CHECK) --routed $(BUILD)/checks/wire_m8.def > $(BUILD)/checks/wire_m8.log 2>&1
	grep -q "above M7" $(BUILD)/checks/wire_m8.log
	python3 scripts/check_floorplan.py --stray-wire M1 $(FINAL_DEF) $(BUILD)/checks/wire_m1.def
	! $(FLOORPLAN_CHECK) --routed $(BUILD)/checks/wire_m1.def > $(BUILD)/checks/wire_m1.log 2>&1
	grep -q "on M1 leave" $(BUILD)/checks/wire_m1.log
	@echo "check_floorplan refused a signal wire on M8 and one on M1"

# clock insertion, one session a corner
# Every flop and register-file clock pin at each corner, which is also a hand-off view. A corner that misses a
# limit leaves its report as .txt.new and stops make.
INSERTION := $(REPORTS)/insertion
# A level whose tree scales otherwise between corners gives its own window in INSERTION_WINDOW_fast or _typical.
insertion_run = CORNER=$(1) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_ODB=$(2) FUNC_SDC=$(CURDIR)/$(SDC_DIR)/func.sdc \
  $(if $(INSERTION_WINDOW_$(1)),INSERTION_WINDOW="$(INSERTION_WINDOW_$(1))") \
  INSERTION_REPORT=$(abspath $(3)) $(LAYOUT_SCRIPT_RUN) flow/insertion_report.tcl
insertion: $(foreach corner,slow fast typical,$(INSERTION)/$(corner).txt)

$(INSERTION)/%.txt: $(FINAL_DEF) flow/insertion_report.tcl flow/corner_libs.tcl $(SDC_DIR)/func.sdc $(LEVEL_SETTINGS)
	@mkdir -p $(INSERTION)
	$(call insertion_run,$*,$(abspath $(RESULTS))/6_final.odb,$@.new) > $(INSERTION)/$*.log 2>&1 \
	  || { tail -5 $(INSERTION)/$*.log; exit 1; }
	mv $@.new $@
	@grep "^insertion" $(INSERTION)/$*.log

# The self-test hands the clock-tree database, which has no routing, to the report and expects a refusal. Then
# it asks the routed layout for a slow window of 360 to 380 ps, which the tree's early sinks miss.
INSERTION_FAULTS := $(BUILD)/checks/insertion
insertion-selftest: $(CTS_DB) $(FINAL_DEF)
	@mkdir -p $(INSERTION) $(INSERTION_FAULTS)
	! $(call insertion_run,slow,$(abspath $(CTS_DB)),$(INSERTION)/slow.txt.new) > $(INSERTION)/unrouted.log 2>&1
	grep -q "holds no routing" $(INSERTION)/unrouted.log
	@echo "insertion_report refused a database without routing"
	! INSERTION_WINDOW="360 380" $(call insertion_run,slow,$(abspath $(RESULTS))/6_final.odb,$(INSERTION_FAULTS)/narrow.txt) \
	  > $(INSERTION_FAULTS)/narrow.log 2>&1
	grep -q "^insertion: all .* 360-380 .* FAIL" $(INSERTION_FAULTS)/narrow.log
	grep -q "^insertion slow: FAIL" $(INSERTION_FAULTS)/narrow.log
	@echo "insertion_report refused sinks outside a window of 360 to 380 ps"

# port paths against the neighbours' clock, one session a mode and corner
# The neighbours clock their registers at the slow corner's insertion cap, and at the fast corner at that cap
# scaled by this block's own insertion, so the sessions read the insertion reports. Each session writes its
# report whatever the slack, and check_ports.py judges all four against signoff/pending.
PORTS := $(REPORTS)/ports
PORT_CASES := func_slow func_fast shift_slow shift_fast
port_run = MODE=$(1) CORNER=$(2) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_ODB=$(abspath $(RESULTS))/6_final.odb \
  SDC=$(CURDIR)/$(SDC_DIR)/$(1).sdc INSERTION_DIR=$(abspath $(3)) PORT_REPORT=$(abspath $(4)) \
  $(LAYOUT_SCRIPT_RUN) flow/port_check.tcl
PORT_CHECK = python3 scripts/check_ports.py
port-check: $(foreach case,$(PORT_CASES),$(PORTS)/$(case).txt)
	$(PORT_CHECK) --pending $(PENDING) $^

$(PORTS)/%.txt: $(INSERTION)/slow.txt $(INSERTION)/fast.txt flow/port_check.tcl flow/corner_libs.tcl \
  $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc
	@mkdir -p $(PORTS)
	$(call port_run,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(INSERTION),$@.new) > $(PORTS)/$*.log 2>&1 \
	  || { tail -5 $(PORTS)/$*.log; exit 1; }
	mv $@.new $@
	@grep "^port $(subst _, ,$*):" $(PORTS)/$*.log

# The same paths against this block's own mean arrival, as sign-off times them, for the integration notes.
port-mean: $(foreach case,$(PORT_CASES),$(PORTS)/$(case)_mean.txt)

$(PORTS)/%_mean.txt: $(INSERTION)/slow.txt $(INSERTION)/fast.txt flow/port_check.tcl flow/corner_libs.tcl \
  $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc
	@mkdir -p $(PORTS)
	PORT_AGAINST=mean $(call port_run,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(INSERTION),$@.new) \
	  > $(PORTS)/$*_mean.log 2>&1 || { tail -5 $(PORTS)/$*_mean.log; exit 1; }
	mv $@.new $@
	@grep "^port $(subst _, ,$*) against" $(PORTS)/$*_mean.log

# The self-test first runs a session without insertion reports, which must stop it. Then it plants a fast
# report whose mean insertion is twice the slow one, so that the neighbours clock 760 ps late at the fast
# corner, and expects the check to fail with no pending row.
PORT_FAULTS := $(BUILD)/checks/ports
port-check-selftest: $(INSERTION)/slow.txt $(INSERTION)/fast.txt
	@rm -rf $(PORT_FAULTS)
	@mkdir -p $(PORT_FAULTS)/no-insertion $(PORT_FAULTS)/late
	! $(call port_run,func,fast,$(PORT_FAULTS)/no-insertion,$(PORT_FAULTS)/no-insertion/func_fast.txt) \
	  > $(PORT_FAULTS)/no-insertion.log 2>&1
	grep -q "no insertion report" $(PORT_FAULTS)/no-insertion.log
	@echo "port_check refused to run without the insertion reports"
	cp $(INSERTION)/slow.txt $(PORT_FAULTS)/late/slow.txt
	$(PORT_CHECK) --plant-late $(INSERTION)/slow.txt $(INSERTION)/fast.txt $(PORT_FAULTS)/late/fast.txt
	ln -s $(abspath $(INSERTION))/insertion_fast.spef $(PORT_FAULTS)/late/insertion_fast.spef
	$(call port_run,func,fast,$(PORT_FAULTS)/late,$(PORT_FAULTS)/late/func_fast.txt) > $(PORT_FAULTS)/late.log 2>&1
	grep -q "^port func fast: MISS, .* neighbours at 760.0 ps" $(PORT_FAULTS)/late.log
	: > $(PORT_FAULTS)/pending-empty
	! $(PORT_CHECK) --pending $(PORT_FAULTS)/pending-empty $(PORT_FAULTS)/late/func_fast.txt > $(PORT_FAULTS)/late-check.log
	grep -q "^port_neighbour .*: FAIL$$" $(PORT_FAULTS)/late-check.log
	@echo "check_ports refused ports timed against neighbours 760 ps late"

# static drop by parts of the supply path
# The worst static drop of each supply net, fed at its own M9 straps, as is and with each part of the supply path
# made ideal in turn, one layout session a net (make -j2 runs both), and check_drop.py judges each part against its
# share in the specification (Power) and signoff/pending (keys drop_<part>_<net>_<level>). The drop parts take the workload's
# power from the level's sign-off run: its instance table, which sign-off writes under build/signoff/<name>
# whatever the level's BUILD, so sign-off runs first; the register files count at the limits file's
# [power.macro_mw] on top.
LEVEL_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_OUT ?= build/signoff/$(LEVEL_NAME)
DROP_POWER = $(SIGNOFF_OUT)/power/instances.tsv
DROP_LIMITS = $(SIGNOFF_CONFIG:.toml=.limits.toml)
DROP_PARTS ?= $(REPORTS)/drop_parts
DROP_CHECK = python3 scripts/check_drop.py
DROP_NET_vdd := VDD
DROP_NET_vss := VSS
drop_run = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_ODB=$(abspath $(RESULTS))/6_final.odb NET=$(1) \
  INSTANCE_POWER=$(abspath $(DROP_POWER)) MACRO_POWER="$(2)" DROP_REPORT=$(abspath $(3)) \
  $(LAYOUT_SCRIPT_RUN) flow/drop_parts.tcl
drop_check = $(DROP_CHECK) --level $(LEVEL_NAME) --pending $(1) --vdd $(2) --vss $(3) --table $(4)
.PHONY: drop-parts drop-parts-inputs drop-parts-selftest
drop-parts: $(DROP_PARTS)/vdd.txt $(DROP_PARTS)/vss.txt | drop-parts-inputs
	$(call drop_check,$(PENDING),$(DROP_PARTS)/vdd.txt,$(DROP_PARTS)/vss.txt,$(DROP_PARTS)/table.txt)

drop-parts-inputs:
	@test -f $(DROP_POWER) || { echo "drop-parts: no power table $(DROP_POWER); the sign-off run of \
	$(LEVEL_NAME) writes it, and the drop parts take the workload's power from it"; exit 1; }
	@test -f $(DROP_LIMITS) || { echo "drop-parts: no limits file $(DROP_LIMITS) beside $(SIGNOFF_CONFIG)"; exit 1; }

$(DROP_PARTS)/vdd.txt $(DROP_PARTS)/vss.txt: $(DROP_PARTS)/%.txt: $(FINAL_DEF) $(wildcard $(DROP_POWER)) $(DROP_LIMITS) \
  flow/drop_parts.tcl flow/corner_libs.tcl scripts/check_drop.py | drop-parts-inputs
	@mkdir -p $(DROP_PARTS)
	@rm -f $@.new
	macro_power="$$($(DROP_CHECK) --macro-power $(DROP_LIMITS))" || exit 1; \
	  $(call drop_run,$(DROP_NET_$*),$$macro_power,$@.new) > $(DROP_PARTS)/$*.log 2>&1 \
	  || { tail -5 $(DROP_PARTS)/$*.log; exit 1; }
	mv $@.new $@
	@grep "^drop parts .*: whole" $(DROP_PARTS)/$*.log

# The self-test hands the check a VDD report whose M8 part is planted one mV over its share, with no pending rows,
# then one without its rails line, then no VSS report, and then a pending row for a part that is met, and expects
# a refusal each time.
DROP_FAULTS := $(BUILD)/checks/drop_parts
drop-parts-selftest: $(DROP_PARTS)/vdd.txt $(DROP_PARTS)/vss.txt
	@rm -rf $(DROP_FAULTS)
	@mkdir -p $(DROP_FAULTS)
	: > $(DROP_FAULTS)/pending-empty
	$(DROP_CHECK) --plant-over m8 $(DROP_PARTS)/vdd.txt $(DROP_FAULTS)/vdd_m8_over.txt
	! $(call drop_check,$(DROP_FAULTS)/pending-empty,$(DROP_FAULTS)/vdd_m8_over.txt,$(DROP_PARTS)/vss.txt,\
	  $(DROP_FAULTS)/m8_over.txt) > $(DROP_FAULTS)/m8_over.log
	grep -q "^m8 .* drop_m8_vdd_$(LEVEL_NAME): FAIL, over the share" $(DROP_FAULTS)/m8_over.log
	@echo "check_drop refused an M8 part over its share that no pending row lists"
	grep -v "^rails " $(DROP_PARTS)/vdd.txt > $(DROP_FAULTS)/vdd_no_rails.txt
	! $(call drop_check,$(DROP_FAULTS)/pending-empty,$(DROP_FAULTS)/vdd_no_rails.txt,$(DROP_PARTS)/vss.txt,\
	  $(DROP_FAULTS)/no_rails.txt) > $(DROP_FAULTS)/no_rails.log
	grep -q "^check_drop: .*vdd_no_rails.txt: no line for part rails" $(DROP_FAULTS)/no_rails.log
	grep -q "^rails .* drop_rails_vdd_$(LEVEL_NAME): FAIL, no figure" $(DROP_FAULTS)/no_rails.log
	@echo "check_drop refused a report without its rails part"
	! $(call drop_check,$(DROP_FAULTS)/pending-empty,$(DROP_PARTS)/vdd.txt,$(DROP_FAULTS)/absent.txt,\
	  $(DROP_FAULTS)/absent_table.txt) > $(DROP_FAULTS)/absent.log
	grep -q "^check_drop: .*absent.txt is missing" $(DROP_FAULTS)/absent.log
	@echo "check_drop refused to pass without the VSS report"
	echo "drop_m7_vss_$(LEVEL_NAME) planted by the self-test" > $(DROP_FAULTS)/pending-met
	! $(call drop_check,$(DROP_FAULTS)/pending-met,$(DROP_PARTS)/vdd.txt,$(DROP_PARTS)/vss.txt,\
	  $(DROP_FAULTS)/met.txt) > $(DROP_FAULTS)/met.log
	grep -q "^m7 .* drop_m7_vss_$(LEVEL_NAME): FAIL, listed in pending but met" $(DROP_FAULTS)/met.log
	@echo "check_drop refused a pending row for a part that is met"

# hand-off views
# GDS, netlist and insertion reports as the flow wrote them; the LEF abstract, and the timing view and parasitics
# of each corner, written in a session of its own so that no corner's delays reach another's view; each mode's
# constraints with the port budgets resolved on the routed tree; and the scan chains for test.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
handoff_run = CORNER=$(1) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_ODB=$(abspath $(RESULTS))/6_final.odb \
  FUNC_SDC=$(CURDIR)/$(SDC_DIR)/func.sdc HANDOFF_DIR=$(abspath $(HANDOFF)) $(LAYOUT_SCRIPT_RUN) flow/handoff_views.tcl
handoff_sdc_run = MODE=$(1) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_ODB=$(abspath $(RESULTS))/6_final.odb \
  SLOW_SPEF=$(abspath $(HANDOFF))/l2pf_slow.spef SDC=$(CURDIR)/$(SDC_DIR)/$(1).sdc \
  HANDOFF_SDC=$(abspath $(HANDOFF))/l2pf_$(1).sdc $(LAYOUT_SCRIPT_RUN) flow/handoff_sdc.tcl
HANDOFF_FILES := $(HANDOFF)/l2pf.gds $(HANDOFF)/l2pf.v $(HANDOFF)/l2pf_scan.txt $(HANDOFF)/l2pf_clock_tree.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/l2pf_$(corner).lib $(HANDOFF)/insertion_$(corner).txt) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/l2pf_$(mode).sdc)
handoff: handoff-check view-compare
	@ls -l $(HANDOFF)

$(HANDOFF)/l2pf_%.lib: $(FINAL_DEF) flow/handoff_views.tcl tools/hooks/view_edits.tcl flow/corner_libs.tcl $(SDC_DIR)/func.sdc
	@mkdir -p $(HANDOFF)
	$(call handoff_run,$*) > $(HANDOFF)/$*.log 2>&1 || { tail -5 $(HANDOFF)/$*.log; exit 1; }
	@grep "^handoff:" $(HANDOFF)/$*.log

# The slow corner's session writes the abstract too.
$(HANDOFF)/l2pf.lef: $(HANDOFF)/l2pf_slow.lib
	@test -f $@

$(HANDOFF)/l2pf_%.sdc: $(HANDOFF)/l2pf_slow.lib $(SDC_DIR)/%.sdc flow/handoff_sdc.tcl flow/corner_libs.tcl
	$(call handoff_sdc_run,$*) > $(HANDOFF)/sdc_$*.log 2>&1 || { tail -5 $(HANDOFF)/sdc_$*.log; exit 1; }
	@grep "^handoff:" $(HANDOFF)/sdc_$*.log

$(HANDOFF)/l2pf.gds: $(FINAL_GDS)
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/l2pf.v: $(RESULTS)/6_final.v $(FINAL_DEF)
	@mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.v $@

$(HANDOFF)/insertion_%.txt: $(INSERTION)/%.txt
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/l2pf_scan.txt: $(RESULTS)/6_final.v $(FINAL_DEF) scripts/scan_shift.py
	@mkdir -p $(HANDOFF)
	python3 scripts/scan_shift.py describe $(SCAN_OPTIONS) $(RESULTS)/6_final.v $@

$(HANDOFF)/l2pf_clock_tree.txt: $(FINAL_DEF) flow/clock_tree_summary.tcl
	@mkdir -p $(HANDOFF)
	LAYOUT_ODB=$(abspath $(RESULTS))/6_final.odb TREE_REPORT=$(abspath $@) $(LAYOUT_SCRIPT_RUN) flow/clock_tree_summary.tcl \
	  > $(HANDOFF)/clock_tree.log 2>&1 || { tail -5 $(HANDOFF)/clock_tree.log; exit 1; }
	@grep "^clock tree:" $(HANDOFF)/clock_tree.log

# view check
# The LEF abstract, the timing view and the insertion report of each corner against the routed DEF and netlist.
VIEWS_CHECK = python3 scripts/check_views.py check --def $(FINAL_DEF) --netlist $(RESULTS)/6_final.v \
  --platform $(PLATFORM_DIR) $(foreach model,$(wildcard macros/fakeregfile_*.v),--macro $(model)) \
  $(foreach lib,$(MACRO_LIBS),--macro-lib $(lib))
views_check = $(VIEWS_CHECK) --lef $(1) --corner slow $(2) $(3) \
  $(foreach corner,fast typical,--corner $(corner) $(HANDOFF)/l2pf_$(corner).lib $(HANDOFF)/insertion_$(corner).txt)
VIEWS_PLANT = python3 scripts/check_views.py plant
VIEWS_FAULTS := $(BUILD)/checks/views

handoff-check: $(HANDOFF_FILES)
	$(call views_check,$(HANDOFF)/l2pf.lef,$(HANDOFF)/l2pf_slow.lib,$(HANDOFF)/insertion_slow.txt)

# The self-test plants a LEF with one pin moved by a track, a Liberty view without one input's setup and hold
# arcs, and an insertion report without one register-file clock pin, and expects each to be refused.
handoff-check-selftest: $(HANDOFF_FILES)
	@mkdir -p $(VIEWS_FAULTS)
	$(VIEWS_PLANT) moved-pin --pin l2req_ready --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(HANDOFF)/l2pf.lef $(VIEWS_FAULTS)/moved_pin.lef
	! $(call views_check,$(VIEWS_FAULTS)/moved_pin.lef,$(HANDOFF)/l2pf_slow.lib,$(HANDOFF)/insertion_slow.txt) \
	  > $(VIEWS_FAULTS)/moved_pin.log 2>&1
	grep -q "^lef pins: FAIL, layer or rectangles differ: l2req_ready;" $(VIEWS_FAULTS)/moved_pin.log
	$(VIEWS_PLANT) no-arcs --pin retire_valid $(HANDOFF)/l2pf_slow.lib $(VIEWS_FAULTS)/no_arcs.lib
	! $(call views_check,$(HANDOFF)/l2pf.lef,$(VIEWS_FAULTS)/no_arcs.lib,$(HANDOFF)/insertion_slow.txt) \
	  > $(VIEWS_FAULTS)/no_arcs.log 2>&1
	grep -q "^lib slow inputs: FAIL, no setup_rising or hold_rising arc from clk: retire_valid" \
	  $(VIEWS_FAULTS)/no_arcs.log
	$(VIEWS_PLANT) lost-sink $(HANDOFF)/insertion_slow.txt $(VIEWS_FAULTS)/lost_sink.txt
	! $(call views_check,$(HANDOFF)/l2pf.lef,$(HANDOFF)/l2pf_slow.lib,$(VIEWS_FAULTS)/lost_sink.txt) \
	  > $(VIEWS_FAULTS)/lost_sink.log 2>&1
	grep -q "^insertion slow sinks: FAIL, 1 missing from the report: [^;]*/[rw]clk;" $(VIEWS_FAULTS)/lost_sink.log
	@echo "check_views refused a moved LEF pin, an input without setup and hold arcs and a lost register-file pin"

# views against the routed block
# A handful of ports of each corner's view, read into a wrapper, are timed beside the routed block under the same
# plain constraints, one session a side, and must agree within 2 ps. The comparison runs twice, with sharp edges
# at the pins and with the constraints' BUFx4 driving every input, clk included, since a wire between a pin and
# its first cell shows only under a driver. Each corner writes its table whatever the differences, and
# view-compare judges all six.
VIEW_DIR ?= $(HANDOFF)
VIEW_COMPARE ?= $(REPORTS)/view_compare
view_compare_run = SIDE=$(1) CORNER=$(2) VIEW_DIR=$(abspath $(3)) COMPARE_DIR=$(abspath $(4)) COMPARE_TABLE=$(abspath $(5)) \
  PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_ODB=$(abspath $(RESULTS))/6_final.odb FUNC_SDC=$(CURDIR)/$(SDC_DIR)/func.sdc \
  $(LAYOUT_SCRIPT_RUN) flow/view_compare.tcl
view-compare: $(foreach corner,$(HANDOFF_CORNERS),$(VIEW_COMPARE)/$(corner).txt $(VIEW_COMPARE)/drivers/$(corner).txt)
	@cat $^
	@! grep -L "^view compare [a-z]*: PASS" $^ | grep .
	@echo "view-compare: every corner within its limit, with and without drivers"

$(VIEW_COMPARE)/%.txt: $(VIEW_DIR)/l2pf_%.lib flow/view_compare.tcl flow/corner_libs.tcl $(SDC_DIR)/func.sdc
	@mkdir -p $(VIEW_COMPARE)
	@rm -f $(VIEW_COMPARE)/block_$*.txt $@.new
	$(call view_compare_run,block,$*,$(VIEW_DIR),$(VIEW_COMPARE)) > $(VIEW_COMPARE)/block_$*.log 2>&1 \
	  || { tail -5 $(VIEW_COMPARE)/block_$*.log; exit 1; }
	$(call view_compare_run,model,$*,$(VIEW_DIR),$(VIEW_COMPARE),$@.new) > $(VIEW_COMPARE)/model_$*.log 2>&1 \
	  || { tail -5 $(VIEW_COMPARE)/model_$*.log; exit 1; }
	mv $@.new $@

$(VIEW_COMPARE)/drivers/%.txt: $(VIEW_DIR)/l2pf_%.lib flow/view_compare.tcl flow/corner_libs.tcl $(SDC_DIR)/func.sdc
	@mkdir -p $(VIEW_COMPARE)/drivers
	@rm -f $(VIEW_COMPARE)/drivers/block_$*.txt $@.new
	VIEW_DRIVERS=1 $(call view_compare_run,block,$*,$(VIEW_DIR),$(VIEW_COMPARE)/drivers) \
	  > $(VIEW_COMPARE)/drivers/block_$*.log 2>&1 || { tail -5 $(VIEW_COMPARE)/drivers/block_$*.log; exit 1; }
	VIEW_DRIVERS=1 $(call view_compare_run,model,$*,$(VIEW_DIR),$(VIEW_COMPARE)/drivers,$@.new) \
	  > $(VIEW_COMPARE)/drivers/model_$*.log 2>&1 || { tail -5 $(VIEW_COMPARE)/drivers/model_$*.log; exit 1; }
	mv $@.new $@

# The self-test hands the fast view to the slow comparison and expects a refusal.
VIEW_FAULTS := $(BUILD)/checks/view_compare
view-compare-selftest: $(VIEW_COMPARE)/slow.txt $(VIEW_DIR)/l2pf_fast.lib
	@rm -rf $(VIEW_FAULTS)
	@mkdir -p $(VIEW_FAULTS)
	cp $(VIEW_DIR)/l2pf_fast.lib $(VIEW_FAULTS)/l2pf_slow.lib
	cp $(VIEW_COMPARE)/block_slow.txt $(VIEW_FAULTS)/
	$(call view_compare_run,model,slow,$(VIEW_FAULTS),$(VIEW_FAULTS),$(VIEW_FAULTS)/slow.txt) > $(VIEW_FAULTS)/model_slow.log 2>&1
	grep -q "^view compare slow: FAIL" $(VIEW_FAULTS)/slow.txt
	@echo "view_compare refused the fast view in place of the slow one"

# committed views
# The LEF abstract and the Liberty views are committed at a release, and sign-off compares them with the ones
# that make builds ([[rebuilt]] in signoff/l2pf.toml). The pin-order table of the integration notes is generated
# from the committed abstract.
COMMITTED_VIEWS := views/l2pf.lef $(foreach corner,$(HANDOFF_CORNERS),views/l2pf_$(corner).lib)
release-views: $(HANDOFF)/l2pf.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/l2pf_$(corner).lib)
	@mkdir -p views
	cp $^ views/
	python3 scripts/pin_order.py views/l2pf.lef doc/pin_order.rst

pin-order:
	python3 scripts/pin_order.py views/l2pf.lef doc/pin_order.rst

pin-order-check:
	python3 scripts/pin_order.py --check views/l2pf.lef doc/pin_order.rst

# The self-test swaps two rows of the table and expects the check to see it.
pin-order-check-selftest:
	@mkdir -p $(BUILD)/checks
	awk '/train_valid\[1\]/ { held = $$0; next } { print } held && /train_type\[5:9\]/ { print held; held = "" }' \
	  doc/pin_order.rst > $(BUILD)/checks/pin_order_swapped.rst
	! cmp -s doc/pin_order.rst $(BUILD)/checks/pin_order_swapped.rst
	! python3 scripts/pin_order.py --check views/l2pf.lef $(BUILD)/checks/pin_order_swapped.rst > $(BUILD)/checks/pin_order.log
	grep -q "differs from the table" $(BUILD)/checks/pin_order.log
	@echo "pin_order refused a table with two rows swapped"

# equivalence
# The flow's last netlist against the RTL, with scan held off. The self-test plants one wrong gate in a copy of
# a netlist that has just passed, and expects a refusal.
EQUIV_NETLIST ?= $(RESULTS)/6_final.v
EQUIV_DIR ?= $(BUILD)/equiv
equiv: $(EQUIV_NETLIST)
	$(EQUIV_RUN) $(abspath $(EQUIV_NETLIST)) $(EQUIV_DIR)/netlist
	@echo "equiv: $(EQUIV_NETLIST) is equal to the RTL"

equiv-selftest: equiv
	@$(EQUIV_RUN) $(abspath $(EQUIV_NETLIST)) $(EQUIV_DIR)/fault --plant-fault; status=$$?; \
	  test $$status -eq 1 || { echo "equiv-selftest: exit $$status, where a refusal (1) was due"; exit 1; }
	@echo "equiv-selftest: the netlist with a planted fault was refused"
	sed '0,/u_icg_part1  (.ENA(/s//u_icg_part1  (.ENA(scan_en), .X(/' $(EQUIV_NETLIST) > $(EQUIV_DIR)/copy_fault.v
	! python3 tools/merge_gate_copies.py $(EQUIV_DIR)/copy_fault.v $(EQUIV_DIR)/copy_fault_merged.v $(SYNTH_LIBS)
	@echo "equiv-selftest: a copy of a clock gate on another enable was refused"

# scan shift check
# Every chain is traced from its scan input to its scan output, then all 16 shift a random pattern at once in
# the four-state simulator with the kit's cell models.
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_WORK := $(BUILD)/checks/scan
SCAN_OPTIONS = --platform $(PLATFORM_DIR) $(foreach model,$(wildcard macros/fakeregfile_*.v),--macro $(model))
SCAN_CHECK = python3 scripts/scan_shift.py check $(SCAN_OPTIONS) --sim "$(SCAN_SIM_RUN)"

scan-check: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_WORK)
	@$(SCAN_CHECK) --work $(SCAN_WORK)/netlist $(SCAN_NETLIST) > $(SCAN_WORK)/scan.log 2>&1; \
	  status=$$?; cat $(SCAN_WORK)/scan.log; exit $$status

# The self-test swaps the scan inputs of two flops of chain 0, which the trace must refuse, and ties one flop's
# clock low, which only the simulation can see.
scan-check-selftest: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_WORK)/bad
	python3 scripts/scan_shift.py plant swap-si $(SCAN_OPTIONS) $(SCAN_NETLIST) $(SCAN_WORK)/bad/swapped.v
	! $(SCAN_CHECK) --work $(SCAN_WORK)/bad/swapped $(SCAN_WORK)/bad/swapped.v > $(SCAN_WORK)/bad/swapped.log 2>&1
	grep -q "^SCAN FAIL chain trace found .* on no chain" $(SCAN_WORK)/bad/swapped.log
	python3 scripts/scan_shift.py plant stop-clock $(SCAN_OPTIONS) $(SCAN_NETLIST) $(SCAN_WORK)/bad/stopped.v
	! $(SCAN_CHECK) --work $(SCAN_WORK)/bad/stopped $(SCAN_WORK)/bad/stopped.v > $(SCAN_WORK)/bad/stopped.log 2>&1
	grep -q "^SCAN FAIL .* chain 0 .* unknown" $(SCAN_WORK)/bad/stopped.log
	@echo "scan-check refused swapped scan inputs and a stopped clock"

# functional ECO 1
# Release 1.1 is release 1.0 with the patches in eco/ applied to a copy of its RTL, reference model and bench:
# ECO 1's three, then the mend that holds the queue's line while L stalls, which every level after release 1.0
# takes. The copy and its design description live in build/eco1, and release 1.0's own files stay as they are.
ECO := eco1
ECO_DIR := $(BUILD)/$(ECO)
ECO_PATCHES := eco/model.patch eco/rtl.patch eco/tb.patch eco/line_hold.patch
ECO_DESIGN := $(ECO_DIR)/design.json
eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): design.json $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/cells/*.sv model/*.sv) scripts/eco_design.py
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src
	cp -r rtl tb model $(ECO_DIR)/src/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_DIR)/src < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_DIR)/src $@

# protocol models
# The squash recovery models of both releases, with their broken variants, run outside CI: they take about
# twenty minutes on four threads.
model:
	$(MAKE) -C protocol BUILD=$(abspath $(BUILD))/protocol THREADS=$(THREADS) model broken stale eco1 eco1-broken

# continuous integration
# The sign-off command's function checks on the RTL and bench, then the flow at full size through detailed
# routing and the GDS, the route check against signoff/pending, the equivalence of the routed netlist, the scan
# shift through every chain, the floorplan and scan check, the early sign-off on the placed DEF, the hand-off
# views with their check, sign-off's comparison of the committed views with the built ones, and the self-test
# of each check of our own. Then the same for the ECO level: its function checks on the patched copy, the ECO's
# stages on the routed database, the early sign-off on its DEF, the project's checks on the ECO layout, its
# hand-off views, and sign-off's frozen and rebuilt checks. Anything that fails stops the run.
CI_CHECKS ?= lock,design,bench,mutants,coverage

# disk in CI
# Four layouts with all their stage databases, parasitics and GDS copies fill about 17 GB, more than CI's machine
# gives (a CI run ran out of space at 995 s). CI drops a layout's intermediate databases once its final is
# written, and its parasitics and hand-off GDS once its checks have run. No rule names an intermediate database
# as a target, so none is rebuilt.
STAGE_LEFTOVERS := 1_synth.odb 2_1_floorplan.odb 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb \
  2_4_floorplan_pdn.odb 3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb \
  3_5_place_dp.odb 3_place.odb 4_1_cts.odb 5_2_route.odb 5_3_fillcell.odb 6_1_fill.odb 6_1_merged.gds route.guide
.PHONY: prune-stages prune-checked
prune-stages:
	rm -f $(addprefix $(RESULTS)/,$(STAGE_LEFTOVERS))

prune-checked:
	rm -f $(RESULTS)/6_final.spef $(INSERTION)/insertion_*.spef $(BUILD)/checks/insertion/*.spef $(HANDOFF)/l2pf_*.spef \
	  $(HANDOFF)/l2pf.gds
ECO_CI_TARGETS := eco1-finish eco1-except-check eco1-except-check-selftest eco1-early eco1-checks eco1-handoff \
  eco1-pin-order-check eco1-pin-order-check-selftest
CI_TARGETS := xcheck xcheck-selftest finish check-route check-route-selftest equiv equiv-selftest \
  scan-check scan-check-selftest check-floorplan check-floorplan-selftest check-wiring check-wiring-selftest \
  layout-figures layout-figures-selftest insertion insertion-selftest port-check port-check-selftest \
  macro-libs-selftest check-flow-selftest early handoff handoff-check-selftest view-compare-selftest \
  pin-order-check pin-order-check-selftest
ci: tools-check macro-libs
	$(MAKE) --no-print-directory eco-sources grade-sources
	@status=0; \
	  $(MAKE) --no-print-directory ci-grade > $(BUILD)/ci-grade.log 2>&1 & grade=$$!; \
	  $(MAKE) --no-print-directory ci-lp > $(BUILD)/ci-lp.log 2>&1 & low_power=$$!; \
	  $(MAKE) --no-print-directory ci-releases || status=1; \
	  wait $$grade || status=1; \
	  wait $$low_power || status=1; \
	  echo "ci: the grade's part, from $(BUILD)/ci-grade.log:"; cat $(BUILD)/ci-grade.log; \
	  echo "ci: the low-power level's part, from $(BUILD)/ci-lp.log:"; cat $(BUILD)/ci-lp.log; exit $$status
	@echo "ci: $(words tools-check $(CI_RELEASE_STEPS) $(GRADE_CI_STEPS) $(LOW_POWER_CI_STEPS)) passed, 0 failed"

# The two releases' part runs at eight threads, and the grade's and the low-power level's at their own six each,
# all three side by side.
CI_RELEASE_STEPS := function $(CI_TARGETS) rebuilt eco1-function $(ECO_CI_TARGETS) eco1-rebuilt formal-survivor \
  formal-survivor-selftest
.PHONY: ci-releases
ci-releases:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(CI_CHECKS) --out $(BUILD)/signoff/function
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory prune-stages
	$(MAKE) --no-print-directory $(CI_TARGETS)
	$(MAKE) --no-print-directory prune-checked
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only rebuilt --out $(BUILD)/signoff/rebuilt
	$(SIGNOFF) run signoff/l2pf_eco1.toml -j $(THREADS) --only $(CI_CHECKS) --out $(BUILD)/signoff/eco1-function
	$(MAKE) --no-print-directory eco1-finish
	$(MAKE) --no-print-directory eco1-prune-stages
	$(MAKE) --no-print-directory $(ECO_CI_TARGETS)
	$(MAKE) --no-print-directory eco1-prune-checked
	$(SIGNOFF) run signoff/l2pf_eco1.toml -j $(THREADS) --only frozen,rebuilt --out $(BUILD)/signoff/eco1-rebuilt
	$(MAKE) --no-print-directory formal-survivor formal-survivor-selftest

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
include eco/eco1.mk
include grade/l2pf_1200.mk
include grade/l2pf_1200_lp.mk
include formal/formal.mk
