# ============================================================================
# bench.mk  Testbench runs, coverage and bank figures in Verilator
# ============================================================================

VERIF_DIR     := build/verif
VERIF_CPUS    ?= 8-11
VERIF_THREADS ?= 4
VERIF_PINNED   = taskset -c $(VERIF_CPUS)

# Files and runs as the design description of the top level lists them
VERIF_DESIGN   = designs/shp_top.json
VERIF_FILES    = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(VERIF_DESIGN)) \
                 tb/shp_tb.sv sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_R.sv
VERIF_RUNS     = $(shell python3 -c 'import json, sys; print(" ".join(a.split("=", 1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(VERIF_DESIGN))
VERIF_SECONDS  = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["seconds"])' $(VERIF_DESIGN))
VERIF_PERIOD  := 0.833

VERILATE = $(VERIF_PINNED) verilator --binary --timing -j $(VERIF_THREADS) -Wno-fatal --top-module shp_tb

.PHONY: bench-runs bench-review-runs bench-throughput-runs bench-figures coverage bench-random-resets

# ============================================================================
# Builds
# ============================================================================

$(VERIF_DIR)/bench/obj/shp_tb: $(VERIF_FILES) $(VERIF_DESIGN)
	mkdir -p $(VERIF_DIR)/bench
	$(VERILATE) -Mdir $(VERIF_DIR)/bench/obj -o shp_tb $(VERIF_FILES) > $(VERIF_DIR)/bench/build.log 2>&1 \
	  || { tail -n 20 $(VERIF_DIR)/bench/build.log; exit 1; }

$(VERIF_DIR)/coverage/obj/shp_tb: $(VERIF_FILES) $(VERIF_DESIGN)
	mkdir -p $(VERIF_DIR)/coverage
	$(VERILATE) --coverage-line -Mdir $(VERIF_DIR)/coverage/obj -o shp_tb $(VERIF_FILES) > $(VERIF_DIR)/coverage/build.log 2>&1 \
	  || { tail -n 20 $(VERIF_DIR)/coverage/build.log; exit 1; }

# ============================================================================
# Every run, with its time
# ============================================================================

# The runs go one after another, so that their sum compares with the
# bench's time budget. BENCH_SEEDS="1 2 3 4" repeats them for each seed.
BENCH_SEEDS ?= 1

bench-runs: $(VERIF_DIR)/bench/obj/shp_tb
	@mkdir -p $(VERIF_DIR)/bench/logs
	@failed=""; \
	for seed in $(BENCH_SEEDS); do \
	  total=0; \
	  for run in $(VERIF_RUNS); do \
	    log=$(VERIF_DIR)/bench/logs/$$run.$$seed.log; \
	    start=$$(date +%s.%N); \
	    taskset -c $(firstword $(subst -, ,$(VERIF_CPUS))) $< +test=$$run +seed=$$seed +period_ns=$(VERIF_PERIOD) > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    total=$$(echo "$$total + $$seconds" | bc); \
	    if [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	      printf "bench %-14s seed %s  %6.2f s  pass\n" $$run $$seed $$seconds; \
	    else \
	      printf "bench %-14s seed %s  %6.2f s  FAIL\n" $$run $$seed $$seconds; \
	      grep -m 5 "CHECK FAIL" $$log; failed="$$failed $$run.$$seed"; \
	    fi; \
	  done; \
	  printf "bench seed %s: %.1f s for all runs, %s s allowed\n" $$seed $$total $(VERIF_SECONDS); \
	  if [ $$(echo "$$total > $(VERIF_SECONDS)" | bc) = 1 ]; then failed="$$failed time.$$seed"; fi; \
	done; \
	[ -z "$$failed" ] || { echo "bench runs failed:$$failed"; exit 1; }

# The review runs stay apart from the design descriptions' lists, which are
# near their time budget, except those that held_phases plays. A run that
# the design misses is listed in signoff/pending under bench_review with its
# name, and the step then fails only on an unlisted miss or on a listed run
# that passes. The design's 40 s budget is for the runs that the gate and
# mutant checks repeat. A review run is played once, so each has a budget
# of its own. The longest, dr01_long_trip, took 62 s with the other cores
# loaded.
REVIEW_SECONDS := 120
REVIEW_RUNS := r1_paced r2_lost_requeue r3_weight_write e1_round_trip e2_dep_hold e6_intake_expiry held_release \
               e1_every_jump v2_hidden_held v3_passed_held r2_pace_cap dr01_long_trip wrap_fast reset_stale_requeue \
               grant_edges dr02_short_frames wrap departure_spacing jump_across_banks crowded_banks weight_at_load \
               round_trip_share drain_eligibility c1_resumed_drain c2_drain_order c3_long_round_trip \
               setaside_order drain_row_order long_trip_share
REVIEW_LISTED = $(shell awk '$$1 == "bench_review" { print $$2 }' signoff/pending)

bench-review-runs:
	@failed=""; \
	for run in $(REVIEW_RUNS); do \
	  if $(MAKE) --no-print-directory bench-runs VERIF_RUNS=$$run VERIF_SECONDS=$(REVIEW_SECONDS) > $(VERIF_DIR)/review_$$run.log 2>&1; then \
	    verdict=pass; else verdict=miss; fi; \
	  case " $(REVIEW_LISTED) " in *" $$run "*) listed=yes ;; *) listed=no ;; esac; \
	  grep -E "^bench $$run|CHECK FAIL" $(VERIF_DIR)/review_$$run.log | head -n 3; \
	  if [ $$verdict = miss ] && [ $$listed = no ]; then failed="$$failed $$run"; fi; \
	  if [ $$verdict = pass ] && [ $$listed = yes ]; then \
	    echo "review run $$run passes: remove its bench_review row from signoff/pending"; failed="$$failed $$run"; fi; \
	  echo "review run $$run: $$verdict (listed: $$listed)"; \
	done; \
	[ -z "$$failed" ] || { echo "review runs failed:$$failed"; exit 1; }

# ============================================================================
# Throughput runs
# ============================================================================

# The throughput runs hold the interval of one departure in 3 cycles with
# the tunnels crowded into one shaping bucket of each bank at line rate,
# and beyond line rate with lengths drawn from 64 to 1,500 bytes. They are
# longer than the design descriptions' lists allow, so they run here, each
# once at seed 1 with a budget of its own. A run that the design misses is
# listed in signoff/pending under bench_throughput with its name, as the
# review runs are.
THROUGHPUT_SECONDS := 120
THROUGHPUT_RUNS := line_rate_rounds beyond_line_rate
THROUGHPUT_LISTED = $(shell awk '$$1 == "bench_throughput" { print $$2 }' signoff/pending)

bench-throughput-runs:
	@failed=""; \
	for run in $(THROUGHPUT_RUNS); do \
	  if $(MAKE) --no-print-directory bench-runs VERIF_RUNS=$$run VERIF_SECONDS=$(THROUGHPUT_SECONDS) > $(VERIF_DIR)/throughput_$$run.log 2>&1; then \
	    verdict=pass; else verdict=miss; fi; \
	  case " $(THROUGHPUT_LISTED) " in *" $$run "*) listed=yes ;; *) listed=no ;; esac; \
	  grep -E "^bench $$run|CHECK FAIL" $(VERIF_DIR)/throughput_$$run.log | head -n 3; \
	  grep -hE "^cycles [0-9]+ to [0-9]+ after the credit|^credit read at most" $(VERIF_DIR)/bench/logs/$$run.1.log; \
	  if [ $$verdict = miss ] && [ $$listed = no ]; then failed="$$failed $$run"; fi; \
	  if [ $$verdict = pass ] && [ $$listed = yes ]; then \
	    echo "throughput run $$run passes: remove its bench_throughput row from signoff/pending"; failed="$$failed $$run"; fi; \
	  echo "throughput run $$run: $$verdict (listed: $$listed)"; \
	done; \
	[ -z "$$failed" ] || { echo "throughput runs failed:$$failed"; exit 1; }

# ============================================================================
# Bank figures
# ============================================================================

# FIGURE_LOGS may name other logs, for example those of the team's simulator
FIGURE_DIR  := $(VERIF_DIR)/figures
FIGURE_LOGS ?= $(FIGURE_DIR)/commit_loop.log $(FIGURE_DIR)/workload.log

$(FIGURE_DIR)/%.log: $(VERIF_DIR)/bench/obj/shp_tb tests/cases/%.hex
	mkdir -p $(FIGURE_DIR)
	taskset -c $(firstword $(subst -, ,$(VERIF_CPUS))) $< +test=$* +seed=1 +period_ns=$(VERIF_PERIOD) > $@ 2>&1 || true

bench-figures: $(FIGURE_LOGS)
	python3 scripts/bench_figures.py $(FIGURE_LOGS) --table $(FIGURE_DIR)/figures.rst

# ============================================================================
# Coverage
# ============================================================================

# COVERAGE_RUNS and COVERAGE_MIN may be narrowed or raised on the command line
COVERAGE_RUNS ?= $(VERIF_RUNS)
COVERAGE_MIN  ?= 90

coverage: $(VERIF_DIR)/coverage/obj/shp_tb
	@rm -rf $(VERIF_DIR)/coverage/runs
	@mkdir -p $(VERIF_DIR)/coverage/runs
	@failed=""; \
	for run in $(COVERAGE_RUNS); do \
	  log=$(VERIF_DIR)/coverage/runs/$$run.log; \
	  taskset -c $(firstword $(subst -, ,$(VERIF_CPUS))) $< +test=$$run +seed=1 +period_ns=$(VERIF_PERIOD) \
	    +verilator+coverage+file+$(VERIF_DIR)/coverage/runs/$$run.dat > $$log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "coverage run $$run: FAIL"; failed="$$failed $$run"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "coverage runs failed:$$failed"; exit 1; }
	verilator_coverage -write $(VERIF_DIR)/coverage/merged.dat $(VERIF_DIR)/coverage/runs/*.dat
	python3 tb/coverage_report.py $(VERIF_DIR)/coverage/merged.dat --rtl rtl \
	  --min-lines $(COVERAGE_MIN) --min-branches $(COVERAGE_MIN) --uncovered $(VERIF_DIR)/coverage/uncovered.txt

# ============================================================================
# Resets from a random start
# ============================================================================

# The resets run starts from random two-state values of every flop and
# memory of the design, once with both resets at power-on and once with
# the register reset first while the core runs unreset, for each seed.
RESET_SEEDS  ?= 1 2 3 4
RESET_ORDERS := both register_first

bench-random-resets:
	@$(if $(value simulate_random),true,echo "no random-start simulation command (simulate_random) in the tool settings"; false)
	@mkdir -p $(VERIF_DIR)/random-resets; \
	failed=""; \
	for seed in $(RESET_SEEDS); do \
	  for order in $(RESET_ORDERS); do \
	    log=$(VERIF_DIR)/random-resets/$$order.$$seed.log; \
	    plusargs="+test=resets +seed=$$seed +period_ns=$(VERIF_PERIOD)"; \
	    [ $$order = both ] || plusargs="$$plusargs +$$order"; \
	    start=$$(date +%s.%N); \
	    if $(call simulate_random,$(VERIF_FILES),shp_tb,$$plusargs,$$log,$$seed,shp_top) \
	       && [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	      verdict=pass; \
	    else \
	      verdict=FAIL; failed="$$failed $$order.$$seed"; \
	    fi; \
	    printf "random start %-14s seed %s  %6.2f s  %s\n" $$order $$seed $$(echo "$$(date +%s.%N) - $$start" | bc) $$verdict; \
	    [ $$verdict = pass ] || grep -m 5 -iE "CHECK FAIL|error" $$log; \
	  done; \
	done; \
	[ -z "$$failed" ] || { echo "random-start resets failed:$$failed"; exit 1; }
