# ============================================================================
# Makefile : build and check the Murphi models with rumur
# ============================================================================

BUILD    := ../build/model
RUMUR    := rumur
CC       := gcc
CFLAGS   := -O2 -mcx16 -pthread
THREADS  := 4
TIMEOUT  := 300

MODELS   := messages pipeline

# Variants with one rule removed, each expected to fail
MESSAGES_FAIL := VICTIM_HOLD WRITE_ADMISSION CLOSE_AT_COMPLETION INSTALLED_SLOT_PRIVATE EVICT_AFTER_DRAIN \
                 SECOND_WB_HOLD EARLY_INSTALL_COMPLETE LATE_FILL_KEEPS_SLOT B_AFTER_WRITE
PIPELINE_FAIL := WRITE_BUFFER VICTIM_READ_WAITS DRAIN_BLOCK RESERVED_ROOM HELD_L1_FREES_BANK VICTIM_IGNORES_L1

PASS_RUNS := $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))
FAIL_RUNS := $(foreach switch,$(MESSAGES_FAIL),$(BUILD)/messages_no_$(switch).fail) \
             $(foreach switch,$(PIPELINE_FAIL),$(BUILD)/pipeline_no_$(switch).fail)

.PHONY: model clean
.NOTPARALLEL:
.SECONDARY:

model: $(PASS_RUNS) $(FAIL_RUNS)
	@echo "model: $(words $(PASS_RUNS)) models pass, $(words $(FAIL_RUNS)) variants fail as expected"

# ----------------------------------------------------------------------------
# Sources and generated copies
# ----------------------------------------------------------------------------
$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# The copy sets one switch to false and must differ from its source.
$(BUILD)/messages_no_%.m: messages.m | $(BUILD)
	sed 's/^\(  $* *: *\)true;/\1false;/' $< > $@
	grep -q '^  $* *: *false;' $@

$(BUILD)/pipeline_no_%.m: pipeline.m | $(BUILD)
	sed 's/^\(  $* *: *\)true;/\1false;/' $< > $@
	grep -q '^  $* *: *false;' $@

# ----------------------------------------------------------------------------
# Verifier build
# ----------------------------------------------------------------------------
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuttering --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A timeout or a crash fails both kinds of run, so only a reported
# model error counts as the expected failure of a variant.
$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	@status=0; timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "FAIL $*: exit $$status, see $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "PASS $*"; touch $@

$(BUILD)/%.fail: $(BUILD)/%.bin
	@rm -f $@
	@status=0; timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $(BUILD)/$*.log; then \
	  echo "FAIL $*: expected a counterexample, exit $$status, see $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "PASS $* fails as expected: $$(grep -A2 'error trace for' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	touch $@

clean:
	rm -rf $(BUILD)
