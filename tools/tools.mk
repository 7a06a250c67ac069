# Tool commands for the top Makefile

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad
SIGNOFF ?= signoff

# synthesis
SYNTH_RUN = $(GATESYN) $(CURDIR)/tools/synth.tcl

# layout
# The flow's own rules would rebuild the netlist from the RTL by date, so we name both synthesis results as
# up to date and drive the stages through their do- targets.
LAYOUT_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(BUILD)) \
  FLOW_VARIANT=$(VARIANT) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(THREADS) \
  -o $(abspath $(RESULTS))/1_2_yosys.v \
  -o $(abspath $(RESULTS))/1_2_yosys.sdc

# pictures and checks of the layout
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
# openroad can't read the databases that laypnr saves, so scripts on them run in laypnr.
LAYOUT_SCRIPT_RUN = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

# sign-off
SIGNOFF_EARLY = $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early

# tool check
# CI stops here with a plain message when a tool of this page is missing from the machine.
TOOLS := $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) $(OPENROAD) $(SIGNOFF) verilator
tools-check:
	@for tool in $(TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools: all present"

# simulation
# Four-state simulation, compiled and run in one call; it exits non-zero on $error.
SIM_RUN = $(POPPY) sim
# Gate-level shift runs skip the cells' timing blocks; the check fills in the file list and the top.
SCAN_SIM_RUN = $(SIM_RUN) -nospecify --threads $(THREADS) -f {files} --top {top}

# equivalence
# equiv.sh exits 0 only on a proof; a refusal is 1, and no answer, a refused input or a failed run 2 to 5.
EQUIV_BUDGET ?= 1800
EQUIV_STAGES ?= $(abspath $(BUILD))/synth/stages
EQUIV_RUN = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) TOP=$(TOP) BANKS=$(BANKS) THREADS=$(THREADS) \
  RTL_FILES="$(abspath $(RTL_FILES))" LIBS="$(SYNTH_LIBS) $(MACRO_LIBS)" \
  STAGES=$(EQUIV_STAGES) EQUIV_BUDGET=$(EQUIV_BUDGET) \
  $(CURDIR)/tools/equiv.sh
# A netlist of an earlier stage, for a check before the flow has finished
EQUIV_WRITE_NETLIST = $(LAYOUT_SCRIPT_RUN) $(CURDIR)/tools/equiv_netlist.tcl
