# survivor proof
# Bank 6's behind flag with its squash term held at 0 survives release 1.1's mutant check. sby proves that
# mutant equal to the patched bank by k-induction, and two bounded runs must reach the states where the
# copies differ. The self-test holds the term at 1 and must find a port mismatch.
FORMAL_DIR := $(BUILD)/formal
FORMAL_ECO_SRC := $(BUILD)/eco1/src
FORMAL_SOURCES = $(FORMAL_ECO_SRC)/rtl/l2pf_bank.sv $(FORMAL_ECO_SRC)/rtl/l2pf_clock_gate.sv \
  $(FORMAL_ECO_SRC)/tb/cells/ICGx1_ASAP7_75t_R.sv formal/l2pf_ram_1r1w_free.sv formal/l2pf_free_word.v \
  formal/l2pf_bank_miter.sv

.PHONY: formal-survivor formal-survivor-selftest

# run folder and value of the held term
define formal_setup
	rm -rf $(1)
	mkdir -p $(1)/src/survivor $(1)/src/selftest
	cp $(FORMAL_SOURCES) $(1)/src/
	python3 formal/mutate_bank.py $(FORMAL_ECO_SRC)/rtl/l2pf_bank.sv \
	  $(1)/src/$(if $(filter 0,$(2)),survivor,selftest)/l2pf_bank_mutant.sv --value $(2)
	cp formal/survivor.sby $(1)/survivor.sby
endef

# sby exits 0 only on a pass and 2 on a failed assertion. A time-out, an error or an undecided proof gives
# another code, which fails either target.
formal-survivor: eco-sources
	$(call formal_setup,$(FORMAL_DIR)/survivor,0)
	cd $(FORMAL_DIR)/survivor && sby -f survivor.sby prove > prove.log 2>&1 || { tail -20 prove.log; exit 1; }
	grep -q "successful proof by k-induction" $(FORMAL_DIR)/survivor/prove.log
	for state in behind emptying; do \
	  status=0; (cd $(FORMAL_DIR)/survivor && sby -f survivor.sby reach_$$state > reach_$$state.log 2>&1) || status=$$?; \
	  if [ $$status -ne 2 ] || ! grep -q "failed assertion l2pf_bank_miter.reach_$$state " $(FORMAL_DIR)/survivor/reach_$$state.log; then \
	    tail -20 $(FORMAL_DIR)/survivor/reach_$$state.log; echo "formal-survivor: state $$state not reached"; exit 1; \
	  fi; \
	done
	@grep -h "summary: engine_0\|DONE" $(FORMAL_DIR)/survivor/prove.log
	@echo "formal-survivor: proved equivalent by k-induction, both states where the copies differ reached"

formal-survivor-selftest: eco-sources
	$(call formal_setup,$(FORMAL_DIR)/selftest,1)
	status=0; (cd $(FORMAL_DIR)/selftest && sby -f survivor.sby selftest > selftest.log 2>&1) || status=$$?; \
	if [ $$status -ne 2 ]; then tail -20 $(FORMAL_DIR)/selftest/selftest.log; exit 1; fi
	grep -q "failed assertion l2pf_bank_miter.port_" $(FORMAL_DIR)/selftest/selftest.log
	test -s $(FORMAL_DIR)/selftest/survivor_selftest/engine_0/trace.vcd
	@grep -h "failed assertion" $(FORMAL_DIR)/selftest/selftest.log
	@echo "formal-survivor-selftest: the term held at 1 gives a port mismatch"
