# ============================================================================
# flat_timing.mk  Flat timing of the top with its partitions
# ============================================================================

# Any OpenSTA or OpenROAD build can time the flat design. Overrides of one
# level's inputs go in FLAT_TIMING_ARGS as --netlist=LEVEL=FILE and
# --spef=LEVEL[:CORNER]=FILE, which the bad-input cases also take.
FLAT_TIMING_ENGINE ?= sta
FLAT_TIMING_SOURCE ?= signoff
FLAT_TIMING_CPUS   ?= 12-14
FLAT_TIMING_JOBS   ?= 2
FLAT_TIMING_DIR    ?= build/flat
FLAT_TIMING_ARGS   ?=
FLOW_HOME          ?= /opt/orfs/flow

FLAT_TIMING = python3 scripts/flat_timing.py --engine '$(FLAT_TIMING_ENGINE)' \
  --cpus $(FLAT_TIMING_CPUS) --jobs $(FLAT_TIMING_JOBS) --flow-home $(FLOW_HOME)

.PHONY: flat-timing flat-timing-cases

# Sign-off runs of every level by default, or the flow's results with
# FLAT_TIMING_SOURCE=flow
flat-timing:
	$(FLAT_TIMING) --source $(FLAT_TIMING_SOURCE) --out $(FLAT_TIMING_DIR) $(FLAT_TIMING_ARGS)

# Each bad input must be refused with its own reason
flat-timing-cases:
	python3 tests/cases/flat_timing/bad_inputs.py --source $(FLAT_TIMING_SOURCE) \
	  --out $(FLAT_TIMING_DIR)/cases --run "$(FLAT_TIMING)" $(FLAT_TIMING_ARGS)
