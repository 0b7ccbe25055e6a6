# ----------------------------------------------------------------------------
# Makefile : top-level targets of the orlop_iecc block
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/orlop_iecc.toml
PYTHON         ?= python3

.PHONY: all ci test bench bench-entries mutants refmodel model signoff early floorplan-check scan-shift cells-check own-checks

all: test

# ============================================================================
# Function
# ============================================================================
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

# The sign-off bench cannot set TRACKER_ENTRIES, so the rate of the largest
# tracker is measured by a bench of its own, built as the sign-off bench is.
RTL_FILES     := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ENTRIES_BUILD := build/bench-entries

bench-entries:
	mkdir -p $(ENTRIES_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 8 \
	  --Mdir $(ENTRIES_BUILD)/obj --top-module entries_tb -o entries_tb -Itb -Irtl \
	  tb/models/*.v tb/fourstate/ICGx2_ASAP7_75t_L.v $(RTL_FILES) tb/orlop_tb_pkg.sv tb/entries_tb.sv \
	  > $(ENTRIES_BUILD)/build.log 2>&1 || (tail -20 $(ENTRIES_BUILD)/build.log; exit 1)
	$(ENTRIES_BUILD)/obj/entries_tb > $(ENTRIES_BUILD)/run.log 2>&1; grep -E "^(NOTE|ERROR)" $(ENTRIES_BUILD)/run.log
	@if grep -q "^ENTRIES PASS" $(ENTRIES_BUILD)/run.log; then echo "bench-entries: PASS"; \
	else echo "bench-entries: FAIL"; exit 1; fi

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-function

refmodel:
	$(PYTHON) -m pytest -q tests

model:
	command -v rumur >/dev/null || (apt-get update -q && apt-get install -y -q rumur)
	$(MAKE) -C model model

# ============================================================================
# Implementation
# ============================================================================
include flow/flow.mk

# ECO revisions: patched trees, their benches and their layout stages
include eco/eco.mk

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff-early

floorplan-check: place
	$(PYTHON) scripts/check_floorplan.py --odb $(PLACED_ODB) --config flow/config.mk

scan-shift: place
	$(PYTHON) scripts/scan_shift.py $(PLACED_ODB) --out build/scan_shift

cells-check: place
	$(PYTHON) scripts/check_cells.py --odb $(PLACED_ODB)

# ============================================================================
# Own checks on the final database
# ============================================================================
# Each runs even when one before it fails, and the target fails if any did.
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb

own-checks: final
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py --odb $(FINAL_ODB) --config flow/config.mk || status=1; \
	$(PYTHON) scripts/check_cells.py --odb $(FINAL_ODB) || status=1; \
	$(PYTHON) scripts/scan_shift.py $(FINAL_ODB) --out build/scan_shift_final || status=1; \
	scripts/fourstate.sh || status=1; \
	$(MAKE) --no-print-directory clock-check CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef || status=1; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================
test ci: refmodel bench-entries mutants early floorplan-check cells-check scan-shift

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

# The base first, then each ECO revision on the final database before it.
# Every run goes on when one before it fails, and the target fails if any did.
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-eco1 || status=1; \
	$(MAKE) --no-print-directory signoff-eco2 || status=1; \
	exit $$status

# A revision's sign-off, then its own checks: cells, movement, clock buffers
# and leaves (check_eco.py) and the scan shift through every chain.
.PHONY: signoff-eco1 signoff-eco2
define signoff_revision
signoff-$(1): $(1)-final
	@status=0; \
	signoff run signoff/orlop_iecc_$(1).toml $$(SIGNOFF_ARGS) --out build/signoff-$(1) || status=1; \
	$$(MAKE) --no-print-directory $(1)-check || status=1; \
	$$(PYTHON) scripts/scan_shift.py $$(call eco_results,$(1))/6_final.odb --out build/scan_shift_$(1) || status=1; \
	exit $$$$status
endef
$(eval $(call signoff_revision,eco1))
$(eval $(call signoff_revision,eco2))
