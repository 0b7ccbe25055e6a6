# ----------------------------------------------------------------------------
# eco.mk : patched source trees and benches of the ECO revisions
# ----------------------------------------------------------------------------
# ECO 1 is applied to a copy of the frozen rtl/ and tb/, and ECO 2 to a copy
# of the ECO 1 tree. A patch that no longer applies exactly fails the build.

ECO_WORK   := build/eco
ECO_PATCH  := patch -p1 --fuzz=0 --forward --no-backup-if-mismatch --quiet
ECO_FROZEN := design.json $(wildcard rtl/*.sv tb/*.sv)

.PHONY: eco-trees eco-bench eco1-bench eco2-bench eco-cross

eco-trees: $(ECO_WORK)/eco1/design.json $(ECO_WORK)/eco2/design.json

# ============================================================================
# Revision trees
# ============================================================================
$(ECO_WORK)/eco1/design.json: $(ECO_FROZEN) eco/eco1-rtl.patch eco/eco1-tb.patch eco/revision_json.py
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	$(ECO_PATCH) -d $(@D) < eco/eco1-rtl.patch
	$(ECO_PATCH) -d $(@D) < eco/eco1-tb.patch
	$(PYTHON) eco/revision_json.py design.json $(@D) $(@D) > $@

$(ECO_WORK)/eco2/design.json: $(ECO_WORK)/eco1/design.json eco/eco2-rtl.patch eco/eco2-tb.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO_WORK)/eco1/rtl $(ECO_WORK)/eco1/tb $(@D)/
	$(ECO_PATCH) -d $(@D) < eco/eco2-rtl.patch
	$(ECO_PATCH) -d $(@D) < eco/eco2-tb.patch
	$(PYTHON) eco/revision_json.py design.json $(@D) $(@D) > $@

# ============================================================================
# Benches
# ============================================================================
eco1-bench: $(ECO_WORK)/eco1/design.json
	signoff run signoff/orlop_iecc_eco1.toml --only lock,design,bench --out build/signoff-eco1-bench

eco2-bench: $(ECO_WORK)/eco2/design.json
	signoff run signoff/orlop_iecc_eco2.toml --only lock,design,bench --out build/signoff-eco2-bench

# Both benches run even when the first fails
eco-bench: eco-trees
	@status=0; \
	$(MAKE) --no-print-directory eco1-bench || status=1; \
	$(MAKE) --no-print-directory eco2-bench || status=1; \
	exit $$status

# Each revision's bench on the RTL before its patch. The new tests must fail
# there, so these runs end in SIGNOFF FAIL and the target ignores the status.
eco-cross: eco-trees
	mkdir -p $(ECO_WORK)/eco1-on-base $(ECO_WORK)/eco2-on-eco1
	$(PYTHON) eco/revision_json.py design.json . $(ECO_WORK)/eco1 > $(ECO_WORK)/eco1-on-base/design.json
	$(PYTHON) eco/revision_json.py design.json $(ECO_WORK)/eco1 $(ECO_WORK)/eco2 > $(ECO_WORK)/eco2-on-eco1/design.json
	-signoff run signoff/orlop_iecc_eco1.toml -D tree=$(ECO_WORK)/eco1-on-base --only design,bench \
	  --out build/signoff-eco1-on-base
	-signoff run signoff/orlop_iecc_eco2.toml -D tree=$(ECO_WORK)/eco2-on-eco1 --only design,bench \
	  --out build/signoff-eco2-on-eco1
