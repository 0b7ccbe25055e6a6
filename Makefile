# ----------------------------------------------------------------------------
# Makefile : top-level targets of the orlop_iecc block
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/orlop_iecc.toml
PYTHON         ?= python3

.PHONY: all ci test bench mutants refmodel model signoff early floorplan-check

all: test

# ============================================================================
# Function
# ============================================================================
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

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

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff-early

floorplan-check: place
	$(PYTHON) scripts/check_floorplan.py --odb $(PLACED_ODB) --config flow/config.mk

# ============================================================================
# Continuous integration
# ============================================================================
test ci: refmodel mutants early floorplan-check

signoff: final
	signoff run $(SIGNOFF_CONFIG) --out build/signoff
