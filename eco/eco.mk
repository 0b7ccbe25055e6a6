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

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================
# Each revision is a flow variant of its own beside base, synthesized with the
# settings of flow/config.mk and the files of its own tree.
ECO_CORES    ?= 4
ECO_BASE_V   := $(FLOW_RESULTS)/1_2_yosys.v
eco_results   = $(FLOW_WORK)/results/asap7/orlop_iecc/$(1)
eco_logs      = $(FLOW_WORK)/logs/asap7/orlop_iecc/$(1)

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(ECO_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

eco_files = $$($(PYTHON) -c "import json; \
  print(' '.join('$(FLOW_ROOT)/' + name for name in json.load(open('$(ECO_WORK)/$(1)/design.json'))['files']))")

.PHONY: eco1-synth eco2-synth
eco1-synth: $(call eco_results,eco1)/1_2_yosys_eco.v
eco2-synth: $(call eco_results,eco2)/1_2_yosys_eco.v

$(call eco_results,%)/1_2_yosys.v: $(ECO_WORK)/%/design.json
	$(ECO_ORFS) FLOW_VARIANT=$* VERILOG_FILES="$(call eco_files,$*)" do-yosys-canonicalize do-yosys

# The revision's netlist keeps the base's gates in every module whose source
# did not change (eco/splice.py). A whole new synthesis maps those modules to
# other gates, and 16 check bits of write_path then stayed undecided in the
# equivalence check of a rehearsal.
$(call eco_results,%)/1_2_yosys_eco.v: $(call eco_results,%)/1_2_yosys.v $(ECO_BASE_V) $(FLOW_ROOT)/eco/splice.py
	$(PYTHON) $(FLOW_ROOT)/eco/splice.py $(ECO_BASE_V) $< $(FLOW_ROOT)/rtl $(ECO_WORK)/$*/rtl > $@.new
	mv $@.new $@

# ============================================================================
# Layout of the revisions
# ============================================================================
# ECO 1 starts from the base's final database and ECO 2 from ECO 1's. Either
# start can be set to a copy of another database to rehearse the stages, for
# example ECO1_START=build/eco/start/4_cts.odb (its .sdc beside it).
ECO1_START      ?= $(FLOW_RESULTS)/6_final.odb
ECO1_OLD        ?= $(ECO_BASE_V)
ECO2_START      ?= $(call eco_results,eco1)/6_final.odb
ECO2_OLD        ?= $(ECO_WORK)/eco1-patch/lineage.json
ECO_CELL_LIMIT  := 200
ECO_MOVED_PCT   := 2
# Hold margin (ps) of the repair of the new paths
ECO_HOLD_MARGIN ?= 5

ECO_LIBS = $(shell $(ORFS) print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //')

# $(1) revision, $(2) start database, $(3) old netlist, $(4) old RTL tree
define eco_stages
.PHONY: $(1)-patch $(1)-layout $(1)-final $(1)-check $(1)
$(1): $(1)-check

# The stamp names the start and its date, so another start reruns the stages.
# Prerequisites are absolute paths, so that a start given relative to the
# checkout still meets the rule that builds it.
$(ECO_WORK)/$(1)-patch/start: $(abspath $(2)) FORCE
	@mkdir -p $$(@D)
	@echo "$(abspath $(2)) $$$$(stat -c %Y $(2))" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): start $(2)"; fi

$(1)-patch: $(call eco_results,$(1))/5_0_eco_patch.odb
$(call eco_results,$(1))/5_0_eco_patch.odb: $(ECO_WORK)/$(1)-patch/start $(abspath $(2) $(3)) \
    $(call eco_results,$(1))/1_2_yosys_eco.v $(FLOW_ROOT)/eco/eco_patch.py
	@mkdir -p $(ECO_WORK)/$(1)-patch $(call eco_logs,$(1))
	cp $(basename $(2)).sdc $(call eco_results,$(1))/5_0_eco_patch.sdc
	TMPDIR=/tmp openroad -python -exit -no_splash -threads $(ECO_CORES) $(FLOW_ROOT)/eco/eco_patch.py \
	  --odb $(2) --base-netlist $(3) --eco-netlist $(call eco_results,$(1))/1_2_yosys_eco.v \
	  --base-rtl $(4) --eco-rtl $(ECO_WORK)/$(1)/rtl --liberty "$$(ECO_LIBS)" --prefix $(1) \
	  --work $(ECO_WORK)/$(1)-patch --out $$@ --report $(ECO_WORK)/$(1)-patch/report.json \
	  --lineage $(ECO_WORK)/$(1)-patch/lineage.json --cells $(ECO_WORK)/$(1)-patch/cells.txt \
	  --nets $(ECO_WORK)/$(1)-patch/nets.txt > $(call eco_logs,$(1))/5_0_eco_patch.log 2>&1 \
	  || { tail -20 $(call eco_logs,$(1))/5_0_eco_patch.log; exit 1; }
	@grep "^eco_patch:" $(call eco_logs,$(1))/5_0_eco_patch.log

$(1)-layout: $(call eco_results,$(1))/5_route.odb
$(call eco_results,$(1))/5_route.odb: $(call eco_results,$(1))/5_0_eco_patch.odb $(FLOW_ROOT)/eco/eco_layout.tcl \
  $(FLOW_ROOT)/flow/trunk_rule.tcl
	$(ECO_ORFS) FLOW_VARIANT=$(1) ECO_ODB=5_0_eco_patch.odb ECO_SDC=5_0_eco_patch.sdc \
	  ECO_CELLS=$(ECO_WORK)/$(1)-patch/cells.txt ECO_NETS=$(ECO_WORK)/$(1)-patch/nets.txt \
	  ECO_CELLS_OUT=$(ECO_WORK)/$(1)-patch/cells_final.txt ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_OUT=5_route.odb \
	  run RUN_SCRIPT=$(FLOW_ROOT)/eco/eco_layout.tcl RUN_LOG_NAME_STEM=5_eco_layout > /dev/null
	@grep "^eco_layout:" $(call eco_logs,$(1))/5_eco_layout.log

$(1)-final: $(call eco_results,$(1))/6_final.odb
$(call eco_results,$(1))/6_final.odb: $(call eco_results,$(1))/5_route.odb
	$(ECO_ORFS) FLOW_VARIANT=$(1) do-finish do-gds

$(1)-check: $(call eco_results,$(1))/6_final.odb
	openroad -python -exit -no_splash $(FLOW_ROOT)/scripts/check_eco.py --start $(2) --final $$< \
	  --cell-limit $(ECO_CELL_LIMIT) --moved-percent $(ECO_MOVED_PCT)
endef

# ECO 1's patch writes the old netlist that ECO 2 compares against
$(ECO_WORK)/eco1-patch/lineage.json: $(call eco_results,eco1)/5_0_eco_patch.odb ;

$(eval $(call eco_stages,eco1,$(ECO1_START),$(ECO1_OLD),rtl))
$(eval $(call eco_stages,eco2,$(ECO2_START),$(ECO2_OLD),$(ECO_WORK)/eco1/rtl))
