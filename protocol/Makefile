# Squash recovery models, checked with rumur.

BUILD ?= ../build/protocol
THREADS ?= 4
LIMIT ?= 300

RUMUR := rumur --threads $(THREADS) --deadlock-detection stuck --colour off
CFLAGS := -O2 -mcx16

# Bank runs: record kinds, records, squashes, retires
BANK_RUNS := 3-3-1-0 2-3-2-0 2-2-1-2
# Message runs: records, squashes, retires
MESSAGE_RUNS := 2-2-0 3-1-0 2-1-1 2-2-1

RUNS := $(BANK_RUNS:%=bank-%) $(MESSAGE_RUNS:%=messages-%)

# Release 1.1: the core keeps only the first three guarantees, and the bank tracks retirement instead
ECO_BANK_RUNS := 2-2-1-2 2-2-2-1 2-2-2-2 2-3-1-1 3-3-1-0
ECO_MESSAGE_RUNS := 2-2-1 2-1-2 3-1-1
ECO_RUNS := $(ECO_BANK_RUNS:%=eco1-bank-%) $(ECO_MESSAGE_RUNS:%=eco1-messages-%)
ECO_SETTINGS := -e "s/^  STALE_GUARD: true;/  STALE_GUARD: false;/" -e "s/^  PENDING_GUARD: true;/  PENDING_GUARD: false;/" \
  -e "s/^  RETIRE_TRACKING: false;/  RETIRE_TRACKING: true;/"

.PHONY: model broken stale eco1 eco1-broken clean
.SECONDARY:

model: $(RUNS:%=$(BUILD)/%.pass)

eco1: $(ECO_RUNS:%=$(BUILD)/%.pass)

$(BUILD)/bank-%.m: bank_pipeline.m
	@mkdir -p $(BUILD)
	set -- $(subst -, ,$*); sed -e "s/^  KINDS: .*/  KINDS: $$1;/" -e "s/^  RECORDS: .*/  RECORDS: $$2;/" \
	  -e "s/^  SQUASHES: .*/  SQUASHES: $$3;/" -e "s/^  RETIRES: .*/  RETIRES: $$4;/" $< > $@

$(BUILD)/messages-%.m: messages.m
	@mkdir -p $(BUILD)
	set -- $(subst -, ,$*); sed -e "s/^  RECORDS: .*/  RECORDS: $$1;/" \
	  -e "s/^  SQUASHES: .*/  SQUASHES: $$2;/" -e "s/^  RETIRES: .*/  RETIRES: $$3;/" $< > $@

$(BUILD)/eco1-%.m: $(BUILD)/%.m
	sed $(ECO_SETTINGS) $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { grep -v "thread .* explored" $(BUILD)/$*.log | tail -60; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep "rules fired in" $(BUILD)/$*.log | sed "s|^|$*: |"
	touch $@

# The walk stops before the oldest record: both models must find it.
$(BUILD)/broken-bank.m: $(BUILD)/bank-2-2-1-2.m
	sed "s/      live := younger(u.epoch, effective);/      live := younger(u.epoch, effective) \& log_count > 1;/" $< > $@

$(BUILD)/broken-messages.m: $(BUILD)/messages-2-1-0.m
	sed "s/      live := younger(u.epoch, effective);/      live := younger(u.epoch, effective) \& log_count > 1;/" $< > $@

# Without either assumption on retires the interface rules fail.
$(BUILD)/stale-bank.m: $(BUILD)/bank-2-2-1-2.m
	sed "s/^  STALE_GUARD: true;/  STALE_GUARD: false;/" $< > $@

$(BUILD)/pending-bank.m: $(BUILD)/bank-2-2-2-1.m
	sed "s/^  PENDING_GUARD: true;/  PENDING_GUARD: false;/" $< > $@

$(BUILD)/stale-messages.m: $(BUILD)/messages-2-1-1.m
	sed "s/^  STALE_GUARD: true;/  STALE_GUARD: false;/" $< > $@

$(BUILD)/%.fail: $(BUILD)/%.bin
	! timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q "Assertion failed" $(BUILD)/$*.log
	grep -A2 "error trace for" $(BUILD)/$*.log | tail -1 | sed "s|^\t*|$*: |"
	touch $@

broken: $(BUILD)/broken-bank.fail $(BUILD)/broken-messages.fail

stale: $(BUILD)/stale-bank.fail $(BUILD)/stale-messages.fail $(BUILD)/pending-bank.fail

# Release 1.1 with one part of the retire tracking left out: both models must find each.
$(BUILD)/eco1-left%-bank.m: $(BUILD)/eco1-bank-2-2-1-2.m
	sed "s/^  LEFT_OUT: 0;/  LEFT_OUT: $*;/" $< > $@

$(BUILD)/eco1-left%-messages.m: $(BUILD)/eco1-messages-2-1-2.m
	sed "s/^  LEFT_OUT: 0;/  LEFT_OUT: $*;/" $< > $@

eco1-broken: $(foreach part,1 2 3,$(BUILD)/eco1-left$(part)-bank.fail $(BUILD)/eco1-left$(part)-messages.fail)

clean:
	rm -rf $(BUILD)
