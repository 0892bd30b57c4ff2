# ============================================================================
# flow.mk  Layout flow from netlist through placement
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

include $(PROJECT_DIR)/tools/flow-tools.mk

FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   ?= $(PROJECT_DIR)/build/flow
SYNTH_BUILD  ?= $(PROJECT_DIR)/build/synth
FLOW_VIEWER  ?= openroad
FLOW_PYTHON  ?= python3

# ----------------------------------------------------------------------------
# Floorplan shared by the levels
# ----------------------------------------------------------------------------

# The bank outline is solved for the die aspect, so the spine, channel and
# block halo must agree at every level.
export SHP_DIE_ASPECT     = 1.3
export SHP_SPINE_WIDTH    = 40.0
export SHP_CHANNEL_HEIGHT = 11.88
export SHP_BLOCK_HALO     = 2.0
export SHP_JUNCTION       = 10.0
export SHP_KEEPOUT        = 30.0 30.0 0.0 35.0
export SHP_PARTITION_HOME = $(FLOW_BUILD)

# ----------------------------------------------------------------------------
# Inputs and CPU sets per level
# ----------------------------------------------------------------------------

FLOW_LEVELS = shp_bank shp_selector shp_top

FLOW_NETLIST_shp_bank     ?= $(SYNTH_BUILD)/shp_bank/shp_bank.v
FLOW_NETLIST_shp_selector ?= $(SYNTH_BUILD)/shp_selector/shp_selector.v
FLOW_NETLIST_shp_top      ?= $(SYNTH_BUILD)/shp_top/shp_top.v
FLOW_SDC_shp_bank         ?= $(PROJECT_DIR)/constraints/shp_bank_func.sdc
FLOW_SDC_shp_selector     ?= $(PROJECT_DIR)/constraints/shp_selector_func.sdc
FLOW_SDC_shp_top          ?= $(PROJECT_DIR)/constraints/shp_top_func.sdc

FLOW_CHECK_LEFS_shp_top = --lef $(FLOW_BUILD)/shp_bank/results/shp_bank.lef \
                          --lef $(FLOW_BUILD)/shp_selector/results/shp_selector.lef

# The partitions run side by side on CPU sets of their own.
FLOW_CPUS_shp_bank        ?= 0-7
FLOW_CPUS_shp_selector    ?= 8-11
FLOW_CPUS_shp_top         ?= 0-7
FLOW_THREADS_shp_bank     ?= 8
FLOW_THREADS_shp_selector ?= 4
FLOW_THREADS_shp_top      ?= 8

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------------------
# Stage rules per level
# ----------------------------------------------------------------------------

define flow_level
FLOW_WORK_$(1)    = $(FLOW_BUILD)/$(1)
FLOW_RESULTS_$(1) = $(FLOW_BUILD)/$(1)/results

flow_make_$(1) = mkdir -p $$(FLOW_WORK_$(1)) && cd $$(FLOW_WORK_$(1)) && \
  taskset -c $$(FLOW_CPUS_$(1)) $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$$(FLOW_DIR)/$(1)/config.mk \
    FLOW_HOME=$$(FLOW_HOME) \
    WORK_HOME=$$(FLOW_WORK_$(1)) \
    RESULTS_DIR=$$(FLOW_RESULTS_$(1)) \
    LOG_DIR=$$(FLOW_WORK_$(1))/logs \
    REPORTS_DIR=$$(FLOW_WORK_$(1))/reports \
    OBJECTS_DIR=$$(FLOW_WORK_$(1))/objects \
    NUM_CORES=$$(FLOW_THREADS_$(1)) \
    DONT_USE_CELLS='$$(FLOW_DONT_USE)' \
    -o $$(FLOW_RESULTS_$(1))/1_2_yosys.v -o $$(FLOW_RESULTS_$(1))/1_2_yosys.sdc

# The netlist and constraints are copied to where the flow's own synthesis
# would leave them, so that the flow starts at the floorplan.
$$(FLOW_RESULTS_$(1))/1_2_yosys.v: $$(FLOW_NETLIST_$(1))
	mkdir -p $$(dir $$@)
	cp $$< $$@

$$(FLOW_RESULTS_$(1))/1_2_yosys.sdc: $$(FLOW_SDC_$(1))
	mkdir -p $$(dir $$@)
	cp $$< $$@

.PHONY: flow-inputs-$(1) flow-floorplan-$(1) flow-place-$(1) flow-stage-$(1) flow-def-$(1)
.PHONY: flow-report-$(1) flow-picture-$(1) flow-check-$(1) flow-abstract-$(1)

flow-inputs-$(1): $$(FLOW_RESULTS_$(1))/1_2_yosys.v $$(FLOW_RESULTS_$(1))/1_2_yosys.sdc

flow-floorplan-$(1): flow-inputs-$(1)
	$$(flow_make_$(1)) floorplan

flow-place-$(1): flow-inputs-$(1)
	$$(flow_make_$(1)) place

# Any stage target of the flow, such as clean_place to restart placement
# after a placement hook has changed
flow-stage-$(1): flow-inputs-$(1)
	$$(flow_make_$(1)) $$(FLOW_TARGET)

# DEF of the floorplan and of the placed design, for the checks and pictures
flow-def-$(1):
	$$(flow_make_$(1)) run FLOW_STAGE=2_floorplan RUN_SCRIPT=$$(FLOW_DIR)/scripts/export_def.tcl RUN_LOG_NAME_STEM=export_floorplan
	$$(flow_make_$(1)) run FLOW_STAGE=3_place RUN_SCRIPT=$$(FLOW_DIR)/scripts/export_def.tcl RUN_LOG_NAME_STEM=export_place

flow-report-$(1):
	$$(flow_make_$(1)) run RUN_SCRIPT=$$(FLOW_DIR)/scripts/placed_report.tcl RUN_LOG_NAME_STEM=placed_report

flow-picture-$(1):
	QT_QPA_PLATFORM=offscreen $$(flow_make_$(1)) run OPENROAD_EXE=$$(shell command -v $$(FLOW_VIEWER)) \
	  FLOW_STAGE=3_place RUN_SCRIPT=$$(FLOW_DIR)/scripts/picture.tcl RUN_LOG_NAME_STEM=picture

flow-check-$(1):
	$$(FLOW_PYTHON) $$(PROJECT_DIR)/scripts/check_floorplan.py --level $(1) \
	  --config $$(FLOW_DIR)/$(1)/config.mk --flow $$(FLOW_DIR)/flow.mk \
	  --floorplan $$(FLOW_RESULTS_$(1))/2_floorplan.def \
	  --placed $$(FLOW_RESULTS_$(1))/3_place.def \
	  --lef $$(FLOW_HOME)/platforms/asap7/lef $$(FLOW_CHECK_LEFS_$(1))

# One timing view a session, so that each corner keeps its own delays
flow-abstract-$(1):
	$$(flow_make_$(1)) run CORNERS=slow ABSTRACT_SOURCE=3_place SHP_VIEW_SDC=$$(FLOW_SDC_$(1)) \
	  RUN_SCRIPT=$$(FLOW_DIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow
	$$(flow_make_$(1)) run CORNERS=fast ABSTRACT_SOURCE=3_place SHP_VIEW_SDC=$$(FLOW_SDC_$(1)) \
	  RUN_SCRIPT=$$(FLOW_DIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# ----------------------------------------------------------------------------
# Whole flow to placement
# ----------------------------------------------------------------------------

.PHONY: flow-partitions flow-place flow-defs flow-checks floorplan-check flow-ci

flow-partitions:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j 2 flow-abstract-shp_bank flow-abstract-shp_selector

flow-abstract-shp_bank: flow-place-shp_bank
flow-abstract-shp_selector: flow-place-shp_selector
flow-place-shp_top: flow-partitions

flow-place: flow-place-shp_top

flow-defs: flow-place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(foreach level,$(FLOW_LEVELS),flow-def-$(level))

flow-checks: $(foreach level,$(FLOW_LEVELS),flow-check-$(level))

# Entry points for the project's continuous integration, which for now runs
# every level as far as placement
floorplan-check: flow-checks

flow-ci: flow-defs
