# ----------------------------------------------------------------------------
# flow.mk : place-and-route stages and hand-off views
# ----------------------------------------------------------------------------
# Each stage runs again only when the content of its inputs changes. A digest
# of the inputs is rewritten only when it differs, so its date moves only then.

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_CONFIG  := $(FLOW_ROOT)/flow/config.mk
FLOW_WORK    := $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/orlop_iecc/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/orlop_iecc/base
FLOW_DIGESTS := $(FLOW_WORK)/digests
FLOW_VIEWS   := $(FLOW_WORK)/views
PLACED_ODB   := $(FLOW_RESULTS)/3_place.odb

# Results repeat exactly only at one thread count. Detailed routing, the
# longest stage, runs alone and gets a count of its own.
NUM_CORES   ?= 8
ROUTE_CORES ?= 14

# The platform resets DONT_USE_CELLS, so it goes on the command line. DFFHQx4
# has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
OPENROAD_PYTHON = openroad -python -exit -no_splash -threads $(NUM_CORES)

FLOW_RTL_NAMES := $(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(FLOW_ROOT)/design.json'))['files']))")
FLOW_RTL := $(addprefix $(FLOW_ROOT)/,$(FLOW_RTL_NAMES))

# ============================================================================
# Input digests
# ============================================================================
# $(1) files, $(2) first section of config.mk that the stage does not read,
# $(3) other words that matter
define flow_digest
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; \
	   awk '/^# $(2)$$/ {exit} {print}' $(FLOW_CONFIG); \
	   echo "$(NUM_CORES) $(FLOW_DONT_USE) $(3)"; \
	   openroad -version; yosys -V; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(@F) changed"; fi
endef

$(FLOW_DIGESTS)/synth: FORCE
	$(call flow_digest,$(FLOW_RTL),Floorplan,$(FLOW_RTL_NAMES))

$(FLOW_DIGESTS)/floorplan: $(FLOW_RESULTS)/1_synth.odb FORCE
	$(call flow_digest,$< $(FLOW_ROOT)/constraints/func.sdc \
	  $(addprefix $(FLOW_ROOT)/flow/,flow.sdc floorplan.py scan_swap.tcl pdn.tcl parasitics.tcl),Placement)

$(FLOW_DIGESTS)/place: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call flow_digest,$< $(FLOW_RESULTS)/2_floorplan.sdc \
	  $(addprefix $(FLOW_ROOT)/flow/,scan_stitch.tcl place_repair.tcl parasitics.tcl supplies.tcl),Clock tree)

$(FLOW_DIGESTS)/cts: $(FLOW_RESULTS)/3_place.odb FORCE
	$(call flow_digest,$< $(FLOW_RESULTS)/3_place.sdc $(FLOW_ROOT)/constraints/func.sdc \
	  $(addprefix $(FLOW_ROOT)/flow/,flow.sdc cts_pre.tcl cts_post.tcl scan_restitch.tcl se_tree.tcl parasitics.tcl),Global route)

$(FLOW_DIGESTS)/grt: $(FLOW_RESULTS)/4_cts.odb FORCE
	$(call flow_digest,$< $(FLOW_RESULTS)/4_cts.sdc $(addprefix $(FLOW_ROOT)/flow/,grt_pre.tcl grt_post.tcl grt_repair.tcl trunk_rule.tcl parasitics.tcl),Detailed route)

$(FLOW_DIGESTS)/route: $(FLOW_RESULTS)/5_1_grt.odb FORCE
	$(call flow_digest,$< $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_ROOT)/flow/parasitics.tcl \
	  $(FLOW_ROOT)/flow/route_pre.tcl $(FLOW_ROOT)/flow/pdn.tcl,Reports,$(ROUTE_CORES))

$(FLOW_DIGESTS)/eco: $(FLOW_RESULTS)/5_3_fillcell.odb FORCE
	$(call flow_digest,$< $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/vt_swap.tcl \
	  $(FLOW_ROOT)/flow/eco_replay.py $(FLOW_ROOT)/flow/parasitics.tcl,Views)

$(FLOW_DIGESTS)/hold: $(FLOW_RESULTS)/5_5_eco.odb FORCE
	$(call flow_digest,$< $(FLOW_ROOT)/constraints/func.sdc $(addprefix $(FLOW_ROOT)/flow/,flow.sdc \
	  hold_route.tcl hold_drt.tcl hold_check.tcl trunk_rule.tcl parasitics.tcl),Views,$(HOLD_CORES) $(ROUTE_CORES))

$(FLOW_DIGESTS)/final: $(FLOW_RESULTS)/5_route.odb FORCE
	$(call flow_digest,$< $(FLOW_RESULTS)/5_route.sdc $(FLOW_ROOT)/flow/parasitics.tcl,Views)

$(FLOW_DIGESTS)/views: $(FLOW_RESULTS)/6_final.odb FORCE
	$(call flow_digest,$< $(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/shift.sdc \
	  $(addprefix $(FLOW_ROOT)/flow/,views.tcl views_sdc.tcl),)

.PHONY: FORCE
FORCE:

# ============================================================================
# Stages
# ============================================================================
.PHONY: synth floorplan place cts grt route eco hold final views

synth: $(FLOW_RESULTS)/1_synth.odb
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_DIGESTS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# The constraints enter at the floorplan, so that a change in them does not
# call for a new synthesis. Synthesis reads only the clock period.
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_DIGESTS)/floorplan
	cp $(FLOW_ROOT)/flow/flow.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) do-2_1_floorplan
	$(OPENROAD_PYTHON) $(FLOW_ROOT)/flow/floorplan.py place \
	  $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RESULTS)/2_2_floorplan_macro.odb \
	  > $(FLOW_LOGS)/2_2_floorplan_macro.log 2>&1 || { tail -20 $(FLOW_LOGS)/2_2_floorplan_macro.log; exit 1; }
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# The pins are fixed by the floorplan, so the flow's own pin placement and the
# placement that serves it are skipped.
place: $(FLOW_RESULTS)/3_place.odb
$(FLOW_RESULTS)/3_place.odb: $(FLOW_DIGESTS)/place
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	FLOW_RESULTS=$(FLOW_RESULTS) openroad -exit -no_splash -threads $(NUM_CORES) $(FLOW_ROOT)/flow/supplies.tcl \
	  > $(FLOW_LOGS)/3_6_place_supplies.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_6_place_supplies.log; exit 1; }

cts: $(FLOW_RESULTS)/4_cts.odb
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_DIGESTS)/cts
	$(ORFS) do-cts

grt: $(FLOW_RESULTS)/5_1_grt.odb
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_DIGESTS)/grt
	$(ORFS) do-5_1_grt
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair > /dev/null

# Detailed routing works through the die in batches of regions, and its
# memory rises through each batch and falls at the batch's end. With the C
# library's allocator the memory freed at a batch's end stays with the
# process, which held 22.4 GB from a fifth of the first iteration on and 27.6
# GB after it in probe m2 (7 threads), and 43 GB after the first iteration of
# run d2 (14 threads). With jemalloc, probe m1 held 6.3 GB at a fifth and 5.9
# GB after the first iteration, with the same violations at each tenth, and
# its peak within a batch (27.5 GB) was about that of m2 (29.4 GB). On the
# stage's own database, in probe m5 (jemalloc, 14 threads), the router's
# resident and swapped memory reached 57.6 GB within the largest batch and
# fell to 7 to 10 GB between batches, so the peak still needs swap on a 48 GB
# machine (record *Memory of the Detailed Route (m1)*). Both detailed route
# sessions of the flow run with jemalloc, which the check below installs
# where it is missing (Debian package libjemalloc2).
ROUTE_MALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

# Where memory and swap together are below ROUTE_MEMORY_GB, the check adds a
# swap file of the difference at ROUTE_SWAP_FILE. That needs root and a file
# system that takes a swap file; where it cannot, the stage stops at once.
ROUTE_MEMORY_GB ?= 64
ROUTE_SWAP_FILE ?= /var/swap/orlop-iecc-route

ROUTE_MEMORY_HAVE = awk '/^(MemTotal|SwapTotal):/ {kb += $$2} END {print int(kb / 1048576)}' /proc/meminfo

.PHONY: route-memory
route-memory:
	@test -f $(ROUTE_MALLOC) || { apt-get update -q && apt-get install -y -q libjemalloc2; } > /dev/null
	@test -f $(ROUTE_MALLOC) || { echo "route: $(ROUTE_MALLOC) does not exist"; exit 1; }
	@have=$$($(ROUTE_MEMORY_HAVE)); \
	if [ "$$have" -lt $(ROUTE_MEMORY_GB) ]; then \
	  size=$$(($(ROUTE_MEMORY_GB) - have + 1)); \
	  echo "route: $$have GB of memory and swap, $(ROUTE_MEMORY_GB) GB needed: adding $$size GB of swap at $(ROUTE_SWAP_FILE)"; \
	  if grep -q "^$(ROUTE_SWAP_FILE) " /proc/swaps; then \
	    echo "route: $(ROUTE_SWAP_FILE) is already in use; add $$size GB of swap elsewhere"; exit 1; fi; \
	  { mkdir -p $(dir $(ROUTE_SWAP_FILE)) && rm -f $(ROUTE_SWAP_FILE) && \
	    fallocate -l $${size}G $(ROUTE_SWAP_FILE) && chmod 600 $(ROUTE_SWAP_FILE) && \
	    mkswap $(ROUTE_SWAP_FILE) > /dev/null && swapon $(ROUTE_SWAP_FILE); } || \
	  { rm -f $(ROUTE_SWAP_FILE); echo "route: no swap file could be added; add $$size GB of swap by hand"; exit 1; }; \
	fi; \
	have=$$($(ROUTE_MEMORY_HAVE)); \
	echo "route: $$have GB of memory and swap, $(ROUTE_MEMORY_GB) GB needed"; \
	test "$$have" -ge $(ROUTE_MEMORY_GB)

route: $(FLOW_RESULTS)/5_3_fillcell.odb
$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_DIGESTS)/route
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile route-memory
	LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell

# Net names that clash with instance names, and setup by Vt swaps timed on
# the extracted wires. Nothing is routed again.
#
# Extraction rewrites every wire in path order and drops the router's patches
# on the way (365,845 on M2 to M7 in run d3). A database written after it gave
# a GDS with bare VIA12 pads and pad corners that the KLayout deck flags
# (V1.M2.EN.2, M2.S.6, M3.S.6) and 35 M2 path ends that the GDS merge cut
# short. eco_replay.py therefore carries the ECO's net names and swaps over
# to the router's own database, and that one goes on to the hold stage.
eco: $(FLOW_RESULTS)/5_5_eco.odb
$(FLOW_RESULTS)/5_5_eco.odb: $(FLOW_DIGESTS)/eco
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	$(OPENROAD_PYTHON) $(FLOW_ROOT)/flow/eco_replay.py $(FLOW_RESULTS)/5_3_fillcell.odb \
	  $(FLOW_RESULTS)/5_4_eco.odb $@ > $(FLOW_LOGS)/5_5_eco_replay.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/5_5_eco_replay.log; exit 1; }
	@grep "^eco_replay:" $(FLOW_LOGS)/5_5_eco_replay.log

# Hold by delay cells on the routed wires, with the nets of the new cells
# routed again. Sign-off times each corner in a session of its own, and so
# do the checks before and after the repair. The first check extracts and
# the others read its SPEF, which the repair reads too.
HOLD_CORNERS := slow typical fast
HOLD_CORES   ?= $(NUM_CORES)
HOLD_CHECK    = HOLD_CHECK_SDC=$(FLOW_ROOT)/constraints/func.sdc \
  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/hold_check.tcl

define hold_checks
	extract=1; for corner in $(HOLD_CORNERS); do \
	  HOLD_CHECK_ODB=$(1).odb HOLD_CHECK_EXTRACT=$$extract $(HOLD_CHECK) CORNERS=$$corner \
	    RUN_LOG_NAME_STEM=$(2)_$$corner > /dev/null || exit 1; \
	  extract=0; \
	done
endef

# The repairs and the detailed route of their nets run in two sessions, so
# that the router does not share memory with three timing corners, and each
# writes its database.
hold: $(FLOW_RESULTS)/5_route.odb
$(FLOW_RESULTS)/5_6_hold_repair.odb: $(FLOW_DIGESTS)/hold
	$(call hold_checks,5_5_eco,5_6_hold_before)
	$(ORFS) NUM_CORES=$(HOLD_CORES) run CORNERS='$(HOLD_CORNERS)' RUN_SCRIPT=$(FLOW_ROOT)/flow/hold_route.tcl \
	  RUN_LOG_NAME_STEM=5_6_hold > /dev/null
	rm -f $(FLOW_RESULTS)/5_5_eco.spef

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_6_hold_repair.odb
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile route-memory
	LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(FLOW_ROOT)/flow/hold_drt.tcl \
	  RUN_LOG_NAME_STEM=5_6_hold_drt > /dev/null
	$(call hold_checks,5_route,5_7_hold_after)
	rm -f $(FLOW_RESULTS)/5_route.spef
	@grep -h "^hold_check:\|^hold_route:" $(FLOW_LOGS)/5_6_hold_before_*.log $(FLOW_LOGS)/5_6_hold.log \
	  $(FLOW_LOGS)/5_7_hold_after_*.log

final: $(FLOW_RESULTS)/6_final.odb
$(FLOW_RESULTS)/6_final.odb: $(FLOW_DIGESTS)/final
	$(ORFS) do-finish do-gds

# ============================================================================
# Trial global route and clock tree figures
# ============================================================================
# A floorplan is judged by a global route of the placed design, before the
# tree and without repair.
.PHONY: congestion clock-check clock-budget
congestion: $(FLOW_WORK)/congestion.rpt
$(FLOW_WORK)/congestion.rpt: $(FLOW_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/congestion.tcl
	CONGESTION_ODB=$< CONGESTION_REPORT=$@.new \
	  openroad -exit -no_splash -threads $(NUM_CORES) $(FLOW_ROOT)/flow/congestion.tcl \
	  > $(FLOW_LOGS)/3_7_congestion.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_7_congestion.log; exit 1; }
	mv $@.new $@

# Insertion delay and skew, one corner to a session
CLOCK_ODB  ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_SPEF ?=
clock-check: $(CLOCK_ODB)
	status=0; \
	for corner in slow fast; do \
	  libs=$$($(ORFS) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed 's/^[A-Z_]*: //'); \
	  python3 $(FLOW_ROOT)/scripts/clock_tree.py --odb $(CLOCK_ODB) --corner $$corner --liberty $$libs \
	    $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF)) > $(FLOW_LOGS)/clock_tree_$$corner.log 2>&1 || status=1; \
	  grep -A8 "^clock_tree: corner" $(FLOW_LOGS)/clock_tree_$$corner.log || tail -5 $(FLOW_LOGS)/clock_tree_$$corner.log; \
	done; \
	exit $$status

# Insertion delay by segment of the tree, one corner to a session
clock-budget: $(CLOCK_ODB)
	status=0; \
	for corner in slow fast; do \
	  libs=$$($(ORFS) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed 's/^[A-Z_]*: //'); \
	  BUDGET_ODB=$(CLOCK_ODB) BUDGET_CORNER=$$corner BUDGET_LIBS="$$libs" BUDGET_SPEF=$(CLOCK_SPEF) \
	    openroad -exit -no_splash -threads $(NUM_CORES) $(FLOW_ROOT)/scripts/clock_budget.tcl \
	    > $(FLOW_LOGS)/clock_budget_$$corner.log 2>&1 || status=1; \
	  grep -A16 "^clock_budget: corner" $(FLOW_LOGS)/clock_budget_$$corner.log || tail -5 $(FLOW_LOGS)/clock_budget_$$corner.log; \
	done; \
	exit $$status

# Static drop of the global route database at TT, with the grid that the
# floorplan built and with the grid that the detailed route stage rebuilds
# (flow/route_pre.tcl), for choosing the macro grids' M6 pitch (run f1g).
# Macro powers come from the sign-off limits.
IR_PROBE_MW = $(shell python3 -c "import tomllib; t = tomllib.load(open('$(FLOW_ROOT)/signoff/orlop_iecc.limits.toml', 'rb')); \
  print(' '.join(f'{k} {v}' for k, v in t['power']['macro_mw'].items()))")
# It reads the database that is there and does not bring the chain up to
# date.
IR_PROBE_CORES ?= 4
.PHONY: ir-probe
ir-probe:
	test -f $(FLOW_RESULTS)/5_1_grt.odb
	status=0; \
	for grid in floorplan route; do \
	  IR_PROBE_GRID=$$grid IR_PROBE_MACRO_MW='$(IR_PROBE_MW)' IR_PROBE_OUT=$(FLOW_WORK)/ir_probe_$$grid \
	    $(ORFS) NUM_CORES=$(IR_PROBE_CORES) run CORNERS=typical RUN_SCRIPT=$(FLOW_ROOT)/scripts/ir_probe.tcl \
	    RUN_LOG_NAME_STEM=ir_probe_$$grid > /dev/null || { status=1; continue; }; \
	  echo "ir_probe: grid of the $$grid stage"; \
	  python3 $(FLOW_ROOT)/scripts/ir_split.py 0.7 $(FLOW_WORK)/ir_probe_$$grid || status=1; \
	done; \
	exit $$status

# Supply shapes of the global route database against those of the detailed
# route stage, which rebuilds the grid before routing (flow/route_pre.tcl).
.PHONY: grid-diff
grid-diff:
	test -f $(FLOW_RESULTS)/5_1_grt.odb && test -f $(FLOW_RESULTS)/5_2_route.odb
	openroad -python -exit -no_splash $(FLOW_ROOT)/scripts/grid_diff.py \
	  $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_2_route.odb

# ============================================================================
# Memory of the detailed route
# ============================================================================
# A global route of a copy of the placed database, without the tree and
# without repair (route_probe_grt.tcl) at ROUTE_PROBE_GRT_CORES threads, or a
# copy of the global route database ROUTE_PROBE_GRT_ODB (its .sdc beside it),
# then the detailed route stage's first two iterations at ROUTE_PROBE_CORES
# threads, with the route stage's allocator or, with ROUTE_PROBE_MALLOC
# empty, the C library's. The router's progress lines give the memory at
# each tenth of an iteration. It reads the databases that are there and does
# not build them.
ROUTE_PROBE_GRT_CORES ?= 6
ROUTE_PROBE_CORES     ?= 7
ROUTE_PROBE_MALLOC    ?= $(ROUTE_MALLOC)
ROUTE_PROBE_GRT_ODB   ?=
ROUTE_PROBE_WORK       = $(FLOW_WORK)/route_probe
ROUTE_PROBE_RESULTS    = $(ROUTE_PROBE_WORK)/results/asap7/orlop_iecc/base
ROUTE_PROBE_ORFS       = $(ORFS) WORK_HOME=$(ROUTE_PROBE_WORK) NUM_CORES=$(ROUTE_PROBE_CORES)
ROUTE_PROBE_LOGS       = $(ROUTE_PROBE_WORK)/logs/asap7/orlop_iecc/base
.PHONY: route-probe
route-probe:
	rm -rf $(ROUTE_PROBE_WORK) && mkdir -p $(ROUTE_PROBE_RESULTS)
ifeq ($(ROUTE_PROBE_GRT_ODB),)
	@test -f $(PLACED_ODB) || { echo "route-probe: no placed database; run make place"; exit 1; }
	cp $(PLACED_ODB) $(FLOW_RESULTS)/3_place.sdc $(ROUTE_PROBE_RESULTS)/
	$(ROUTE_PROBE_ORFS) NUM_CORES=$(ROUTE_PROBE_GRT_CORES) run RUN_SCRIPT=$(FLOW_ROOT)/flow/route_probe_grt.tcl \
	  RUN_LOG_NAME_STEM=5_1_probe_grt > /dev/null
else
	cp $(ROUTE_PROBE_GRT_ODB) $(ROUTE_PROBE_RESULTS)/5_1_grt.odb
	cp $(basename $(ROUTE_PROBE_GRT_ODB)).sdc $(ROUTE_PROBE_RESULTS)/5_1_grt.sdc
endif
	$(if $(ROUTE_PROBE_MALLOC),LD_PRELOAD=$(ROUTE_PROBE_MALLOC)) $(ROUTE_PROBE_ORFS) DETAILED_ROUTE_END_ITERATION=1 \
	  do-5_2_route > /dev/null
	@grep -h -A1 "Completing\|DRT-0195\|DRT-0199" $(ROUTE_PROBE_LOGS)/5_2_route.log
	@grep -h "DRT-0267\|Peak memory" $(ROUTE_PROBE_LOGS)/5_2_route.log | tail -3

# ============================================================================
# Wire estimates against extracted wires
# ============================================================================
# The routed view picks the nets of the worst paths, the nets of more than
# eight pins with the widest spread and a random sample. The estimate view times them with
# placement and global route estimates, and wire_gap.py splits each net's
# difference into length, capacitance and resistance per um and vias. An
# empty GAP_SPEF extracts the routed database as sign-off does.
GAP_GRT_ODB    ?= $(FLOW_RESULTS)/5_1_grt.odb
GAP_ROUTED_ODB ?= $(FLOW_RESULTS)/6_final.odb
GAP_SPEF       ?= $(FLOW_RESULTS)/6_final.spef
GAP_SDC        ?= $(FLOW_RESULTS)/5_1_grt.sdc
GAP_DIR        ?= $(FLOW_WORK)/wire_gap
GAP_SETTINGS    = GAP_SDC=$(GAP_SDC) GAP_DIR=$(GAP_DIR) GAP_PATHS=50 GAP_NETS=50 GAP_SAMPLE=50 GAP_SEED=1 \
  GAP_LONG_PINS=8

.PHONY: wire-gap
wire-gap:
	@for file in $(GAP_GRT_ODB) $(GAP_ROUTED_ODB) $(GAP_SDC) $(GAP_SPEF); do \
	  test -f $$file || { echo "wire-gap: $$file does not exist"; exit 1; }; done
	@rm -rf $(GAP_DIR) && mkdir -p $(GAP_DIR)
	$(GAP_SETTINGS) GAP_VIEW=routed GAP_ODB=$(GAP_ROUTED_ODB) GAP_SPEF=$(GAP_SPEF) \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/wire_gap.tcl RUN_LOG_NAME_STEM=wire_gap_routed > /dev/null
	$(GAP_SETTINGS) GAP_VIEW=estimate GAP_ODB=$(GAP_GRT_ODB) \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/wire_gap.tcl RUN_LOG_NAME_STEM=wire_gap_estimate > /dev/null
	$(PYTHON) $(FLOW_ROOT)/scripts/wire_gap.py $(GAP_DIR)

# ============================================================================
# Hand-off views
# ============================================================================
# Each Liberty corner is written in a session of its own, since a session with
# several corners gives every view the slow clock-to-output.
views: $(FLOW_VIEWS)/orlop_iecc.lef
$(FLOW_VIEWS)/orlop_iecc.lef: $(FLOW_DIGESTS)/views
	@mkdir -p $(FLOW_VIEWS)
	for corner in slow fast; do \
	  libs=$$($(ORFS) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed 's/^[A-Z_]*: //'); \
	  VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DIR=$(FLOW_VIEWS) \
	  VIEW_ODB=$(FLOW_RESULTS)/6_final.odb VIEW_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  FUNCTIONAL_SDC=$(FLOW_ROOT)/constraints/func.sdc \
	    openroad -exit -no_splash -threads $(NUM_CORES) $(FLOW_ROOT)/flow/views.tcl \
	    > $(FLOW_LOGS)/7_views_$$corner.log 2>&1 || { tail -20 $(FLOW_LOGS)/7_views_$$corner.log; exit 1; }; \
	done
	libs=$$($(ORFS) print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //'); \
	for mode in func shift; do \
	  VIEW_MODE=$$mode VIEW_MODE_SDC=$(FLOW_ROOT)/constraints/$$mode.sdc VIEW_LIBS="$$libs" \
	  VIEW_DIR=$(FLOW_VIEWS) VIEW_ODB=$(FLOW_RESULTS)/6_final.odb VIEW_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    openroad -exit -no_splash -threads $(NUM_CORES) $(FLOW_ROOT)/flow/views_sdc.tcl \
	    > $(FLOW_LOGS)/7_views_$$mode.log 2>&1 || { tail -20 $(FLOW_LOGS)/7_views_$$mode.log; exit 1; }; \
	done
	cp $(FLOW_RESULTS)/6_final.gds  $(FLOW_VIEWS)/orlop_iecc.gds
	cp $(FLOW_RESULTS)/6_final.v    $(FLOW_VIEWS)/orlop_iecc.v
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_VIEWS)/orlop_iecc.spef

# ============================================================================
# Placement picture
# ============================================================================
.PHONY: place-picture congestion-picture
place-picture: $(FLOW_WORK)/place.png
$(FLOW_WORK)/place.png: $(FLOW_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/picture.py
	$(ORFS) 3_place.odb.def
	lefs="$$($(ORFS) print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | tr '\n' ' ')"; \
	klayout -zz -r $(FLOW_ROOT)/flow/picture.py -rd def_file=$(FLOW_RESULTS)/3_place.odb.def \
	  -rd lef_files="$$lefs" -rd out_file=$@

# The same picture with the overflowing cells of the trial global route
congestion-picture: $(FLOW_WORK)/congestion.png
$(FLOW_WORK)/congestion.png: $(FLOW_WORK)/congestion.rpt $(FLOW_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/picture.py
	$(ORFS) 3_place.odb.def
	lefs="$$($(ORFS) print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | tr '\n' ' ')"; \
	klayout -zz -r $(FLOW_ROOT)/flow/picture.py -rd def_file=$(FLOW_RESULTS)/3_place.odb.def \
	  -rd lef_files="$$lefs" -rd congestion_file=$< -rd out_file=$@

# Cells of any database coloured by unit, like the placement picture.
# The GUI's layout view draws no standard cell at the size of a whole-die
# picture, so this one is drawn by KLayout from a DEF.
UNIT_PICTURE_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb
.PHONY: unit-picture
unit-picture:
	@test -f $(UNIT_PICTURE_ODB) || { echo "unit-picture: $(UNIT_PICTURE_ODB) does not exist"; exit 1; }
	echo 'read_db $(UNIT_PICTURE_ODB); write_def $(FLOW_WORK)/unit_picture.def' | \
	  openroad -exit -no_splash > $(FLOW_LOGS)/unit_picture.log 2>&1 || { tail -5 $(FLOW_LOGS)/unit_picture.log; exit 1; }
	lefs="$$($(ORFS) print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | tr '\n' ' ')"; \
	klayout -zz -r $(FLOW_ROOT)/flow/picture.py -rd def_file=$(FLOW_WORK)/unit_picture.def \
	  -rd lef_files="$$lefs" -rd out_file=$(FLOW_WORK)/$(basename $(notdir $(UNIT_PICTURE_ODB)))_units.png
	rm -f $(FLOW_WORK)/unit_picture.def

# Layout and routing congestion pictures of a routed or globally routed
# database, and the congestion heat map as a table, from the GUI without a
# display. The GUI reports an error in the script it runs and goes on, so
# the target fails on an ERROR line or a missing file.
PICTURE_ODB    ?= $(FLOW_RESULTS)/5_1_grt.odb
PICTURE_PREFIX  = $(FLOW_WORK)/$(basename $(notdir $(PICTURE_ODB)))
.PHONY: pictures
pictures: $(PICTURE_ODB)
	rm -f $(PICTURE_PREFIX)_layout.png $(PICTURE_PREFIX)_congestion.png $(PICTURE_PREFIX)_congestion.csv
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(PICTURE_ODB) PICTURE_PREFIX=$(PICTURE_PREFIX) \
	  openroad -no_splash -exit $(FLOW_ROOT)/flow/pictures.tcl > $(FLOW_LOGS)/pictures.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/pictures.log; exit 1; }
	@grep -h "GUI-0066" $(FLOW_LOGS)/pictures.log || true
	@! grep -h "^\[ERROR" $(FLOW_LOGS)/pictures.log
	@for file in $(PICTURE_PREFIX)_layout.png $(PICTURE_PREFIX)_congestion.png $(PICTURE_PREFIX)_congestion.csv; do \
	  test -s $$file || { echo "pictures: $$file was not written"; exit 1; }; done

# ============================================================================
# Test of the ECO's Vt swap loop
# ============================================================================
# One round of flow/vt_swap.tcl on a copy of the placed database, with
# placement estimates; the log holds the figures before and after. It reads
# the placed database as it stands and never builds it, since a thread count
# other than the build's would start the flow again from synthesis.
.PHONY: vt-swap-probe
vt-swap-probe:
	@test -f $(FLOW_RESULTS)/3_place.odb || { echo "vt-swap-probe: no placed database; run make place"; exit 1; }
	@mkdir -p $(FLOW_WORK)/probe/results/asap7/orlop_iecc/base
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_WORK)/probe/results/asap7/orlop_iecc/base/
	$(ORFS) WORK_HOME=$(FLOW_WORK)/probe run RUN_SCRIPT=$(FLOW_ROOT)/flow/vt_swap_probe.tcl \
	  RUN_LOG_NAME_STEM=vt_swap_probe > /dev/null
	grep -A2 "^vt_swap_probe\|^eco:" $(FLOW_WORK)/probe/logs/asap7/orlop_iecc/base/vt_swap_probe.log
