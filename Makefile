# ============================================================================
# Makefile  Build, check and sign off every level
# ============================================================================

include tools/tools.mk
-include flow/flow.mk
include tb/bench.mk
include scripts/targets/targets.mk
include scripts/flat_timing.mk

LEVELS     := shp_bank shp_selector shp_top
PARTITIONS := shp_bank shp_selector
SYNTH_DIR  := build/synth
SIGNOFF    := $(PINNED) signoff

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
bench_runs   = $(shell python3 -c 'import json, sys; print(" ".join(a.split("=", 1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/$(1).json)

.PHONY: all synth synth-bank synth-selector synth-top synth-check equiv-synth equiv-final \
        bench design-checks mutant-checks early ci signoff views clean-synth

all: synth

.SECONDEXPANSION:

# ============================================================================
# Synthesis
# ============================================================================

synth: synth-bank synth-selector synth-top

synth-bank:     $(SYNTH_DIR)/shp_bank/shp_bank.v
synth-selector: $(SYNTH_DIR)/shp_selector/shp_selector.v
synth-top:      $(SYNTH_DIR)/shp_top/shp_top.v

# Partitions are black boxes at the top. The layout flow may name their
# timing views in TOP_VIEW_LIBS so that the top is built against them.
TOP_VIEW_LIBS ?=
blackboxes_shp_top := $(PARTITIONS)
view_libs_shp_top   = $(TOP_VIEW_LIBS)
resets_shp_bank     := rst_n
resets_shp_selector := rst_n
resets_shp_top      := rst_n reg_rst_n

define synth_rule
$(SYNTH_DIR)/$(1)/$(1).v: $(call design_files,$(1)) constraints/$(1)_func.sdc designs/$(1).json $(SYNTH_SCRIPT) tools/tools.mk
	$$(call synthesize,$(1),$(SYNTH_DIR)/$(1),constraints/$(1)_func.sdc,$(call design_files,$(1)),$$(blackboxes_$(1)),$$(view_libs_$(1)),$$(resets_$(1)))
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

# SLVT share and cell count of every netlist
synth-check: synth
	failed=0; \
	for level in $(LEVELS); do \
	  python3 scripts/cell_mix.py $(SYNTH_DIR)/$$level/$$level.v --max-slvt-percent 25 || failed=1; \
	done; \
	exit $$failed

# Synthesized netlist against the RTL
equiv-synth: $(addprefix equiv-synth-,$(LEVELS))

clocks_shp_bank     := clk
clocks_shp_selector := clk
clocks_shp_top      := clk reg_clk

equiv-synth-%: $$(SYNTH_DIR)/$$*/$$*.v
	$(call prove,$*,$<,$(SYNTH_DIR)/$*/stages,$(SYNTH_DIR)/$*/equiv,$(clocks_$*),$(blackboxes_$*),$(call design_files,$*))

# Last netlist of each layout against the RTL. The flow's netlist leaves out
# the fill, decap and tap cells, so it is first held to the final DEF: every
# cell left out must have supply pins alone. Scan is held off, and scan_out,
# which the RTL ties low and the stitch drives from the chains, is left out
# of both designs. Tree and repair buffers stay in the proof.
EQUIV_FINAL_DIR := build/equiv-final
FINAL_HOLDS     := scan_en=0 scan_mode=0
FINAL_REMOVED   := scan_out

equiv-final: equiv-copy-cases $(addprefix equiv-final-,$(LEVELS))

# Folding a clock gate copy into its gate, on a copy that matches, on one
# whose enable passes a hold buffer, and on one whose enable differs, which
# must be refused
.PHONY: equiv-copy-cases
equiv-copy-cases:
	$(EQUIV_COPY_CHECK) tests/cases/equiv/gate_copies.v
	$(EQUIV_COPY_CHECK) tests/cases/equiv/gate_copy_buffered.v
	if $(EQUIV_COPY_CHECK) tests/cases/equiv/gate_copy_differs.v; then \
	  echo "equiv-copy-cases: the differing copy was folded"; exit 1; fi

final_results = $(FLOW_BUILD)/$(1)/results/6_final

equiv-final-%:
	python3 scripts/final_cells.py --netlist $(call final_results,$*).v --def $(call final_results,$*).def --lef $(NETLIST_LEFS)
	$(call prove_held,$*,$(call final_results,$*).v,$(SYNTH_DIR)/$*/stages,$(EQUIV_FINAL_DIR)/$*,$(clocks_$*),$(blackboxes_$*),$(FINAL_HOLDS),$(FINAL_REMOVED),$(call design_files,$*))

clean-synth:
	rm -rf $(SYNTH_DIR)

# ============================================================================
# Testbench on the RTL
# ============================================================================

BENCH_DIR   := $(SYNTH_DIR)/bench
BENCH_FILES := $(call design_files,shp_top) tb/shp_tb.sv \
               sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_R.sv

bench:
	mkdir -p $(BENCH_DIR)
	failed=0; \
	for run in $(call bench_runs,shp_top); do \
	  if $(call simulate,$(BENCH_FILES),shp_tb,+test=$$run,$(BENCH_DIR)/$$run.log) \
	     && [ "$$(tail -n 1 $(BENCH_DIR)/$$run.log)" = "BENCH PASS" ]; then \
	    echo "bench $$run: pass"; \
	  else \
	    echo "bench $$run: FAIL"; tail -n 5 $(BENCH_DIR)/$$run.log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# ============================================================================
# Scan shift and four-state reset checks
# ============================================================================

include tools/checks.mk

CHECK_DIR     := build/checks
KIT_CELLS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LEF       := $(FLOW_HOME)/platforms/asap7/lef
MEMORY_MODELS := sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv

SCAN_CHAINS_shp_bank     := clk:0-11
SCAN_CHAINS_shp_selector := clk:0-7
SCAN_CHAINS_shp_top      := clk:0-59 reg_clk:60

SCAN_NETLIST_shp_bank     ?= build/flow/shp_bank/results/6_final.def
SCAN_NETLIST_shp_selector ?= build/flow/shp_selector/results/6_final.def
SCAN_NETLIST_shp_top      ?= build/flow/shp_top/results/6_final.def $(SCAN_NETLIST_shp_bank) $(SCAN_NETLIST_shp_selector)

NETLIST_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeregfile_128x64.lef \
                $(wildcard build/flow/shp_bank/results/shp_bank.lef build/flow/shp_selector/results/shp_selector.lef)

FOUR_STATE_NETLIST_shp_bank     ?= build/flow/shp_bank/results/6_final.v
FOUR_STATE_NETLIST_shp_selector ?= build/flow/shp_selector/results/6_final.v
FOUR_STATE_NETLIST_shp_top      ?= build/flow/shp_top/results/6_final.v $(FOUR_STATE_NETLIST_shp_bank) $(FOUR_STATE_NETLIST_shp_selector)

.PHONY: scan-shift four-state

scan-shift-%:
	python3 scripts/scan_shift.py --top $* --netlist $(SCAN_NETLIST_$*) --chains $(SCAN_CHAINS_$*) \
	  --cells $(KIT_CELLS) --models $(MEMORY_MODELS) --lef $(NETLIST_LEFS) \
	  --simulator '$(CHECK_SIM_NETLIST)' --work $(CHECK_DIR)/scan-$*

four-state-rtl-%:
	python3 scripts/four_state_reset.py --level $* --models sim/ICGx1_ASAP7_75t_R.sv $(MEMORY_MODELS) \
	  --simulator '$(CHECK_SIM_RTL)' --work $(CHECK_DIR)/four-state-rtl-$*

four-state-netlist-%:
	python3 scripts/four_state_reset.py --level $* --netlist $(FOUR_STATE_NETLIST_$*) --lef $(NETLIST_LEFS) \
	  --cells $(KIT_CELLS) --models $(MEMORY_MODELS) --simulator '$(CHECK_SIM_NETLIST)' --work $(CHECK_DIR)/four-state-netlist-$*

scan-shift:
	@failed=""; for level in $(LEVELS); do $(MAKE) --no-print-directory scan-shift-$$level || failed="$$failed $$level"; done; \
	[ -z "$$failed" ] || { echo "scan shift failed:$$failed"; exit 1; }

four-state:
	@failed=""; for level in $(LEVELS); do for view in rtl netlist; do \
	  $(MAKE) --no-print-directory four-state-$$view-$$level || failed="$$failed $$view-$$level"; done; done; \
	[ -z "$$failed" ] || { echo "four-state failed:$$failed"; exit 1; }

# ============================================================================
# Sign-off checks
# ============================================================================

# Every run of the command gets a folder of its own, because a run empties it.
design-checks: $(addprefix design-,$(LEVELS))

design-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only lock,design,bench --out build/signoff-$*-design

mutant-checks: $(addprefix mutants-,$(LEVELS))

mutants-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only mutants --out build/signoff-$*-mutants

# The placed DEF of a level is judged once the layout flow has written it,
# and until then the synthesized netlist stands in.
placed_or_synth = $(or $(wildcard $(FLOW_RESULTS_$(1))/3_place.def),$(SYNTH_DIR)/$(1)/$(1).v)

EARLY_INPUT_shp_bank     ?= $(call placed_or_synth,shp_bank)
EARLY_INPUT_shp_selector ?= $(call placed_or_synth,shp_selector)
EARLY_INPUT_shp_top      ?= $(call placed_or_synth,shp_top)

early: $(addprefix early-,$(LEVELS))

early-%: $$(EARLY_INPUT_$$*)
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --early $(EARLY_INPUT_$*) --out build/signoff-$*-early

# SIGNOFF_RECORD=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_RECORD ?=

# The layout flow provides flow-final (every level to GDS) and flow-views.
# The partitions are signed off side by side on CPU sets of their own, and
# the top after them, because its check of the levels reads their runs.
# Flat timing and the targets read all three. The flow names the
# synthesized netlists by their full paths, so synthesis runs first.
SIGNOFF_CPUS_shp_bank     ?= 0-7
SIGNOFF_CPUS_shp_selector ?= 8-14
SIGNOFF_CPUS_shp_top      ?= 0-14
SIGNOFF_JOBS_shp_bank     ?= 6
SIGNOFF_JOBS_shp_selector ?= 5
SIGNOFF_JOBS_shp_top      ?= 8

.PHONY: $(addprefix signoff-,$(LEVELS))

$(addprefix signoff-,$(LEVELS)): signoff-%:
	taskset -c $(SIGNOFF_CPUS_$*) signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_$*) $(SIGNOFF_RECORD) --out build/signoff/$*

signoff: synth flow-final
	@failed=""; \
	$(MAKE) --no-print-directory -k -j 2 $(addprefix signoff-,$(PARTITIONS)) || failed="partitions"; \
	$(MAKE) --no-print-directory signoff-shp_top || failed="$$failed shp_top"; \
	for step in scan-shift four-state flat-timing targets views; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	[ -z "$$failed" ] || { echo "signoff failed:$$failed"; exit 1; }

# Equivalence proofs of mutant survivors that no port shows
# Names used before their declaration, in the RTL of every level and in
# the check's bad input, which must fail
DECLARATION_MODELS := sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_R.sv

.PHONY: rtl-declarations
rtl-declarations:
	python3 scripts/rtl_declarations.py --design designs/shp_top.json --models $(DECLARATION_MODELS)
	if python3 scripts/rtl_declarations.py --top port_before_declaration tests/cases/declarations/port_before_declaration.sv; then \
	  echo "rtl-declarations: the bad input passed"; exit 1; fi

# Every committed bench script must be what its generator writes now, and
# a stale script must be found
.PHONY: cases-current
cases-current:
	python3 scripts/cases_current.py --work build/cases-current
	if python3 scripts/cases_current.py --cases tests/cases/stale --present-only --work build/cases-stale; then \
	  echo "cases-current: the stale script passed"; exit 1; fi

.PHONY: mutant-proofs
mutant-proofs:
	BUILD_DIR=$(abspath build/proofs) tests/proofs/run_proofs.sh

# ============================================================================
# Continuous integration
# ============================================================================

# The layout flow provides flow-ci (every level as far as it routes) and
# floorplan-check. Every step runs, and the run fails if any step failed.
CI_STEPS := design-checks rtl-declarations cases-current mutant-checks mutant-proofs coverage bench-figures bench-review-runs bench-throughput-runs bench-random-resets synth-check equiv-synth flow-ci \
            equiv-final early floorplan-check targets-cases

ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) -k --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); missed="$$missed $$step"; \
	  fi; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Hand-off views
# ============================================================================

# The layout flow provides flow-views (GDS, LEF, Liberty, netlist, SPEF, SDC)
views: synth flow-views
