# ============================================================================
# targets.mk  Targets of the specification on the final layout
# ============================================================================

TARGETS_DIR     := build/targets
TARGETS_SCRIPTS := scripts/targets
TARGETS_CASES   := tests/cases/targets
TARGETS_LEVELS  := shp_bank shp_selector shp_top
TARGETS_PYTHON  ?= python3
TARGETS_CPUS    ?= 12-14
TARGETS_THREADS ?= 3
TARGETS_PINNED  := taskset -c $(TARGETS_CPUS)
TARGETS_FLOW    ?= $(or $(FLOW_BUILD),build/flow)
TARGETS_SIGNOFF ?= build/signoff
TARGETS_FLAT    ?= $(or $(FLAT_TIMING_DIR),build/flat)

# The timer runs the arrival script, and may be any OpenROAD-compatible one.
TARGETS_TIMER ?= openroad -no_init -threads $(TARGETS_THREADS) -exit

# ============================================================================
# Kit views
# ============================================================================

TARGETS_KIT        := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
TARGETS_MACROS     := fakeram_256x128 fakeregfile_128x64
TARGETS_PARTITIONS := shp_bank shp_selector

TARGETS_KIT_LEFS := $(TARGETS_KIT)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,R L SL,$(TARGETS_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(foreach macro,$(TARGETS_MACROS),$(TARGETS_KIT)/lef/$(macro).lef)

# $(call targets_kit_libs,SS or FF)
targets_kit_libs = $(foreach vt,RVT LVT SLVT, \
                     $(TARGETS_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                     $(TARGETS_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                     $(TARGETS_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                     $(TARGETS_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                     $(TARGETS_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
                   $(foreach macro,$(TARGETS_MACROS),$(TARGETS_KIT)/lib/NLDM/$(macro).lib)

TARGETS_CORNER_LIB_slow := SS
TARGETS_CORNER_LIB_fast := FF

# ============================================================================
# Layout of each level
# ============================================================================

targets_results = $(TARGETS_FLOW)/$(1)/results

TARGETS_LEFS_shp_bank     := $(TARGETS_KIT_LEFS)
TARGETS_LEFS_shp_selector := $(TARGETS_KIT_LEFS)
TARGETS_LEFS_shp_top      := $(TARGETS_KIT_LEFS) \
                             $(foreach level,$(TARGETS_PARTITIONS),$(call targets_results,$(level))/$(level).lef)

targets_libs = $(call targets_kit_libs,$(TARGETS_CORNER_LIB_$(2))) \
               $(if $(filter shp_top,$(1)), \
                 $(foreach level,$(TARGETS_PARTITIONS),$(call targets_results,$(level))/$(level)_$(2).lib))

TARGETS_COPIES_shp_bank     := 4
TARGETS_COPIES_shp_selector := 1

# ============================================================================
# Checks of one level
# ============================================================================

.PHONY: targets targets-ir targets-bench targets-cases

# Each level's DEFs are first written again from its databases where these
# have changed. A failed export leaves the checks to report what they
# cannot read.
targets_defs = -$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory FLOW_BUILD=$(abspath $(TARGETS_FLOW)) \
                 FLOW_CPUS_$(1)=$(TARGETS_CPUS) FLOW_THREADS_$(1)=$(TARGETS_THREADS) flow-def-$(1)

# Utilization, channels, keep-out, pin sides and threshold mix
targets-layout-%:
	$(call targets_defs,$*)
	mkdir -p $(TARGETS_DIR)/$*
	rm -f $(TARGETS_DIR)/$*/layout.json
	$(TARGETS_PINNED) $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/layout_targets.py --level $* \
	  --final $(call targets_results,$*)/6_final.def \
	  --floorplan $(call targets_results,$*)/2_floorplan.def \
	  $(addprefix --lef ,$(TARGETS_LEFS_$*)) \
	  $(if $(filter shp_top,$*),$(foreach level,$(TARGETS_PARTITIONS), \
	    --partition $(level):$(TARGETS_COPIES_$(level)):$(call targets_results,$(level))/6_final.def)) \
	  --out $(TARGETS_DIR)/$*/layout.json

# The placement check of the floorplan and scan, run on the final DEF
targets-floorplan-%:
	$(call targets_defs,$*)
	mkdir -p $(TARGETS_DIR)/$*
	status=0; \
	$(TARGETS_PYTHON) scripts/check_floorplan.py --level $* \
	  --config flow/$*/config.mk --flow flow/flow.mk \
	  --floorplan $(call targets_results,$*)/2_floorplan.def \
	  --placed $(call targets_results,$*)/6_final.def \
	  --lef $(TARGETS_KIT)/lef \
	  $(if $(filter shp_top,$*),$(foreach level,$(TARGETS_PARTITIONS),--lef $(call targets_results,$(level))/$(level).lef)) \
	  > $(TARGETS_DIR)/$*/floorplan.log 2>&1 || status=$$?; \
	echo $$status > $(TARGETS_DIR)/$*/floorplan.exit; \
	tail -n 1 $(TARGETS_DIR)/$*/floorplan.log

# Clock arrival at the port registers, at each corner, with the final
# parasitics. A missing arrival file is judged by port_skew.py. The top
# reads the partitions' arrivals, so the aggregate runs it after them, and
# the register pairs across the partition edges that the flat timing of
# the functional mode wrote, so flat-timing must run first.
# $(call targets_arrivals,LEVEL,CORNER)
define targets_arrivals
TARGETS_LEVEL=$(1) TARGETS_CORNER=$(2) \
  TARGETS_LEFS="$(TARGETS_LEFS_$(1))" TARGETS_LIBS="$(call targets_libs,$(1),$(2))" \
  TARGETS_DEF=$(call targets_results,$(1))/6_final.def \
  TARGETS_SPEF=$(call targets_results,$(1))/6_final.spef \
  TARGETS_SDC=constraints/$(1)_func.sdc \
  TARGETS_BLOCKS="$(TARGETS_MACROS) $(TARGETS_PARTITIONS) ICG*" \
  TARGETS_PARTITIONS="$(TARGETS_PARTITIONS)" \
  TARGETS_OUT=$(TARGETS_DIR)/$(1)/arrivals_$(2).tsv \
  $(TARGETS_PINNED) $(TARGETS_TIMER) $(TARGETS_SCRIPTS)/port_clocks.tcl \
  > $(TARGETS_DIR)/$(1)/arrivals_$(2).log 2>&1 || true; \
tail -n 1 $(TARGETS_DIR)/$(1)/arrivals_$(2).log
endef

targets-skew-%:
	mkdir -p $(TARGETS_DIR)/$*
	rm -f $(TARGETS_DIR)/$*/arrivals_slow.tsv $(TARGETS_DIR)/$*/arrivals_fast.tsv $(TARGETS_DIR)/$*/port_skew.json \
	  $(TARGETS_DIR)/$*/boundary_pairs.txt
	$(call targets_arrivals,$*,slow)
	$(call targets_arrivals,$*,fast)
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/port_skew.py --level $* \
	  --corner slow=$(TARGETS_DIR)/$*/arrivals_slow.tsv --corner fast=$(TARGETS_DIR)/$*/arrivals_fast.tsv \
	  $(if $(filter shp_top,$*),$(foreach level,$(TARGETS_PARTITIONS),$(foreach corner,slow fast, \
	    --partition $(level):$(corner)=$(TARGETS_DIR)/$(level)/arrivals_$(corner).tsv)) \
	    $(foreach corner,slow fast,--crossings $(corner)=$(TARGETS_FLAT)/func_$(corner)/crossings.tsv)) \
	  --out $(TARGETS_DIR)/$*/port_skew.json

# ============================================================================
# Checks across the levels
# ============================================================================

# Each level's drop comes from its own sign-off run, which must have judged
# the final DEF that the flow holds now.
targets-ir:
	mkdir -p $(TARGETS_DIR)
	rm -f $(TARGETS_DIR)/ir.json
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/ir_sum.py --rails VDD VSS \
	  --top $(TARGETS_SIGNOFF)/shp_top:$(call targets_results,shp_top)/6_final.def \
	  $(foreach level,$(TARGETS_PARTITIONS), \
	    --partition $(level)=$(TARGETS_SIGNOFF)/$(level):$(call targets_results,$(level))/6_final.def) \
	  --out $(TARGETS_DIR)/ir.json

# Commit loop and throughput figures, where that rule exists
targets-bench:
	mkdir -p $(TARGETS_DIR)
	status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -q bench-figures > /dev/null 2>&1 || status=$$?; \
	if [ $$status -eq 2 ]; then \
	  echo absent > $(TARGETS_DIR)/bench.exit; echo "no bench-figures rule" > $(TARGETS_DIR)/bench.log; \
	else \
	  status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench-figures > $(TARGETS_DIR)/bench.log 2>&1 || status=$$?; \
	  echo $$status > $(TARGETS_DIR)/bench.exit; \
	fi; \
	tail -n 1 $(TARGETS_DIR)/bench.log

# ============================================================================
# Every check, then the table
# ============================================================================

TARGETS_ROWS := $(foreach level,$(TARGETS_LEVELS),$(TARGETS_DIR)/$(level)/layout.json $(TARGETS_DIR)/$(level)/port_skew.json) \
                $(TARGETS_DIR)/ir.json

targets_exit = $(1):$(2):$$(cat $(3).exit 2>/dev/null || echo 127):$(3).log

targets:
	rm -f $(TARGETS_DIR)/*/floorplan.exit $(TARGETS_DIR)/bench.exit
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(foreach level,$(TARGETS_LEVELS), \
	   targets-layout-$(level) targets-floorplan-$(level) targets-skew-$(level)) targets-ir targets-bench
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/summary.py --out $(TARGETS_DIR)/targets.txt \
	  $(foreach level,$(TARGETS_LEVELS),--exit-row $(call targets_exit,floorplan_final,$(level),$(TARGETS_DIR)/$(level)/floorplan)) \
	  --exit-row $(call targets_exit,bench_figures,all_levels,$(TARGETS_DIR)/bench) \
	  $(TARGETS_ROWS)

# ============================================================================
# Each check on its bad input
# ============================================================================

TARGETS_CASE_DIR := $(TARGETS_DIR)/cases

targets-cases:
	mkdir -p $(TARGETS_CASE_DIR)
	rm -f $(TARGETS_CASE_DIR)/*.json $(TARGETS_CASE_DIR)/*.tsv $(TARGETS_CASE_DIR)/*.exit
	$(TARGETS_PYTHON) $(TARGETS_CASES)/make_cases.py
	$(TARGETS_PYTHON) $(TARGETS_CASES)/scan_gate_cases.py
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/layout_targets.py --level shp_top \
	  --final $(TARGETS_CASES)/top_faults.def --lef $(TARGETS_KIT)/lef --lef $(TARGETS_CASES)/blocks.lef \
	  --out $(TARGETS_CASE_DIR)/top.json
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/layout_targets.py --level shp_selector \
	  --final $(TARGETS_CASES)/partition_faults.def --floorplan $(TARGETS_CASES)/partition_faults.def \
	  --lef $(TARGETS_KIT)/lef --out $(TARGETS_CASE_DIR)/partition.json
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/layout_targets.py --level shp_bank \
	  --final $(TARGETS_CASES)/partition_faults.def --floorplan $(TARGETS_CASES)/stale/2_floorplan.def \
	  --lef $(TARGETS_KIT)/lef --out $(TARGETS_CASE_DIR)/stale.json
	status=0; \
	$(TARGETS_PYTHON) scripts/check_floorplan.py --level shp_bank --config flow/shp_bank/config.mk --flow flow/flow.mk \
	  --floorplan $(TARGETS_CASES)/stale/2_floorplan.def --placed $(TARGETS_CASES)/stale/2_floorplan.def \
	  --lef $(TARGETS_KIT)/lef > $(TARGETS_CASE_DIR)/floorplan_stale.log 2>&1 || status=$$?; \
	echo $$status > $(TARGETS_CASE_DIR)/floorplan_stale.exit
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/ir_sum.py --rails VDD VSS \
	  --top $(TARGETS_CASES)/ir_top --partition shp_bank=$(TARGETS_CASES)/ir_bank \
	  --out $(TARGETS_CASE_DIR)/ir.json
	TARGETS_LEVEL=skew_case TARGETS_CORNER=slow \
	  TARGETS_LEFS="$(TARGETS_KIT_LEFS)" TARGETS_LIBS="$(call targets_kit_libs,SS)" \
	  TARGETS_DEF=$(TARGETS_CASES)/skew_case.def TARGETS_SPEF=$(TARGETS_CASES)/skew_case.spef \
	  TARGETS_SDC=$(TARGETS_CASES)/skew_case.sdc TARGETS_BLOCKS="$(TARGETS_MACROS) ICG*" \
	  TARGETS_PARTITIONS="$(TARGETS_PARTITIONS)" TARGETS_OUT=$(TARGETS_CASE_DIR)/skew_slow.tsv \
	  $(TARGETS_PINNED) $(TARGETS_TIMER) $(TARGETS_SCRIPTS)/port_clocks.tcl > $(TARGETS_CASE_DIR)/skew.log 2>&1 || true
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/port_skew.py --level skew_case \
	  --corner slow=$(TARGETS_CASE_DIR)/skew_slow.tsv --out $(TARGETS_CASE_DIR)/skew.json
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/port_skew.py --level shp_top \
	  --corner slow=$(TARGETS_CASES)/boundary_top.tsv --partition shp_bank:slow=$(TARGETS_CASES)/boundary_bank.tsv \
	  --crossings slow=$(TARGETS_CASES)/boundary_crossings.tsv --out $(TARGETS_CASE_DIR)/boundary.json
	for crossings in cut unparsed ended absent; do \
	  $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/port_skew.py --level shp_top \
	    --corner slow=$(TARGETS_CASES)/boundary_top.tsv --partition shp_bank:slow=$(TARGETS_CASES)/boundary_bank.tsv \
	    --crossings slow=$(TARGETS_CASES)/boundary_crossings_$$crossings.tsv \
	    --out $(TARGETS_CASE_DIR)/crossings_$$crossings.json || exit 1; \
	done
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/port_skew.py --level shp_top \
	  --corner slow=$(TARGETS_CASES)/boundary_top.tsv --partition shp_bank:slow=$(TARGETS_CASES)/boundary_bank_nodriver.tsv \
	  --out $(TARGETS_CASE_DIR)/boundary_nodriver.json
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/summary.py --expect-miss --out $(TARGETS_CASE_DIR)/cases.txt \
	  --expect-error utilization_start:shp_bank --expect-error floorplan_stale:shp_bank --expect-error port_skew:shp_top \
	  --exit-row $(call targets_exit,floorplan_stale,shp_bank,$(TARGETS_CASE_DIR)/floorplan_stale) \
	  $(TARGETS_CASE_DIR)/top.json $(TARGETS_CASE_DIR)/partition.json $(TARGETS_CASE_DIR)/stale.json \
	  $(TARGETS_CASE_DIR)/ir.json $(TARGETS_CASE_DIR)/skew.json $(TARGETS_CASE_DIR)/boundary.json \
	  $(TARGETS_CASE_DIR)/boundary_nodriver.json
	$(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/summary.py --expect-miss --out $(TARGETS_CASE_DIR)/crossings.txt \
	  --expect-error boundary_skew:shp_top \
	  $(foreach crossings,cut unparsed ended absent,$(TARGETS_CASE_DIR)/crossings_$(crossings).json)
