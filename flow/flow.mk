# ============================================================================
# flow.mk  Layout flow from netlist through global route
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

include $(PROJECT_DIR)/tools/flow-tools.mk

FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   ?= $(PROJECT_DIR)/build/flow
SYNTH_BUILD  ?= $(PROJECT_DIR)/build/synth
FLOW_KLAYOUT ?= klayout
FLOW_PYTHON  ?= python3

# ----------------------------------------------------------------------------
# Floorplan shared by the levels
# ----------------------------------------------------------------------------

# The bank outline is solved for the die aspect, so the spine, channel and
# block halo must agree at every level. The spine holds the selector with
# the block halo on either side, so the selector's width is fixed and a
# larger selector only reaches further south in the spine. Its top stands
# one halo below the channel, level with the south banks' top edges, so
# that its side pins face the banks' candidate pins.
export SHP_DIE_ASPECT     = 1.3
export SHP_SPINE_WIDTH    = 76.0
export SHP_CHANNEL_HEIGHT = 11.88
export SHP_BLOCK_HALO     = 2.0
export SHP_JUNCTION       = 2.0
export SHP_KEEPOUT        = 30.0 30.0 0.0 35.0
export SHP_PARTITION_HOME = $(FLOW_BUILD)

# ----------------------------------------------------------------------------
# Inputs and CPU sets per level
# ----------------------------------------------------------------------------

FLOW_LEVELS     = shp_bank shp_selector shp_top
FLOW_PARTITIONS = shp_bank shp_selector

FLOW_NETLIST_shp_bank     ?= $(SYNTH_BUILD)/shp_bank/shp_bank.v
FLOW_NETLIST_shp_selector ?= $(SYNTH_BUILD)/shp_selector/shp_selector.v
FLOW_NETLIST_shp_top      ?= $(SYNTH_BUILD)/shp_top/shp_top.v
FLOW_SDC_shp_bank         ?= $(PROJECT_DIR)/constraints/shp_bank_func.sdc
FLOW_SDC_shp_selector     ?= $(PROJECT_DIR)/constraints/shp_selector_func.sdc
FLOW_SDC_shp_top          ?= $(PROJECT_DIR)/constraints/shp_top_func.sdc

# The top starts again from its floorplan whenever a partition's views change.
FLOW_VIEWS_shp_top = $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/results/$(level).lef \
                       $(FLOW_BUILD)/$(level)/results/$(level)_slow.lib $(FLOW_BUILD)/$(level)/results/$(level)_fast.lib \
                       $(FLOW_BUILD)/$(level)/results/$(level)_slow.ports)

# The top's GDS takes in the partitions' own.
FLOW_GDS_INPUTS_shp_top = $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/results/6_final.merge.gds)

FLOW_CHECK_LEFS_shp_top = --lef $(FLOW_BUILD)/shp_bank/results/shp_bank.lef \
                          --lef $(FLOW_BUILD)/shp_selector/results/shp_selector.lef

# The levels run side by side on CPU sets of their own.
FLOW_CPUS_shp_bank        ?= 0-7
FLOW_CPUS_shp_selector    ?= 8-11
FLOW_CPUS_shp_top         ?= 12-14
FLOW_THREADS_shp_bank     ?= 8
FLOW_THREADS_shp_selector ?= 4
FLOW_THREADS_shp_top      ?= 3

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Global route keeps a congested result, so that a level still reports its
# timing there and its overflow is judged by the gate.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# The layout tool times a port delay's reference pin on the capture side with
# the opposite derate, which read the bank's outputs 32 ps and the
# selector's output hold 16 ps short of sign-off on the same parasitics. The
# final layout is therefore judged by OpenSTA, which sign-off also runs.
FLOW_FINAL_TIMER   ?= $(shell command -v sta)
FLOW_FINAL_CORNERS  = slow fast

# Last stage that continuous integration runs at each level
FLOW_CI_STAGE_shp_bank     ?= finish
FLOW_CI_STAGE_shp_selector ?= finish
FLOW_CI_STAGE_shp_top      ?= finish

# ----------------------------------------------------------------------------
# Stage rules per level
# ----------------------------------------------------------------------------

# Stages of the flow, each saving its database (2_floorplan, 3_place,
# 4_cts, 5_1_grt, 5_route, 6_final with its GDS, DEF, netlist and SPEF)
FLOW_STAGES = floorplan place cts grt route finish

FLOW_FROM ?= place
FLOW_CLEAN_floorplan = clean_floorplan clean_place clean_cts clean_route clean_finish
FLOW_CLEAN_place     = clean_place clean_cts clean_route clean_finish
FLOW_CLEAN_cts       = clean_cts clean_route clean_finish
FLOW_CLEAN_grt       = clean_route clean_finish
FLOW_CLEAN_route     = clean_route clean_finish
FLOW_CLEAN_finish    = clean_finish

# $(call flow_stream,LEVEL) streams the final GDS unless the one on record
# was streamed from the current final DEF and partition layouts. The flow's
# own rule merges again on every call, and each merge stamps a new date
# into the GDS.
define flow_stream
record=$(FLOW_RESULTS_$(1))/6_final.gds.sha256; \
if sha256sum $(FLOW_RESULTS_$(1))/6_final.def $(FLOW_GDS_INPUTS_$(1)) $(FLOW_RESULTS_$(1))/6_final.gds 2>/dev/null \
     | cmp -s - $$record; then \
  echo "stream: 6_final.gds is current"; \
else \
  rm -f $$record && $(flow_make_$(1)) finish && \
  sha256sum $(FLOW_RESULTS_$(1))/6_final.def $(FLOW_GDS_INPUTS_$(1)) $(FLOW_RESULTS_$(1))/6_final.gds > $$record; \
fi
endef

# $(call flow_export,LEVEL,STAGE) writes the stage's DEF from its database
# unless the DEF on record is current, and fails where the stage was not
# reached.
define flow_export
state=$$($(FLOW_PYTHON) $(FLOW_DIR)/scripts/flow_gate.py --results $(FLOW_RESULTS_$(1)) --def-state $(2)) && \
if [ "$$state" = stale ]; then \
  $(flow_make_$(1)) run FLOW_STAGE=$(2) RUN_SCRIPT=$(FLOW_DIR)/scripts/export_def.tcl RUN_LOG_NAME_STEM=export_$(2) && \
  $(FLOW_PYTHON) $(FLOW_DIR)/scripts/flow_gate.py --results $(FLOW_RESULTS_$(1)) --record-def $(2); \
else \
  echo "export: $(2).def is $$state"; [ "$$state" = current ]; \
fi
endef

# Each level's flow runs its stages one at a time: under a shared job
# server the flow's floorplan copy rule reads a constraints file before the
# floorplan step has written it.
define flow_level
FLOW_WORK_$(1)    = $(FLOW_BUILD)/$(1)
FLOW_RESULTS_$(1) = $(FLOW_BUILD)/$(1)/results

flow_make_$(1) = mkdir -p $$(FLOW_WORK_$(1)) && cd $$(FLOW_WORK_$(1)) && \
  taskset -c $$(FLOW_CPUS_$(1)) $$(MAKE) --no-print-directory -j 1 -f $$(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$$(FLOW_DIR)/$(1)/config.mk \
    FLOW_HOME=$$(FLOW_HOME) \
    WORK_HOME=$$(FLOW_WORK_$(1)) \
    RESULTS_DIR=$$(FLOW_RESULTS_$(1)) \
    LOG_DIR=$$(FLOW_WORK_$(1))/logs \
    REPORTS_DIR=$$(FLOW_WORK_$(1))/reports \
    OBJECTS_DIR=$$(FLOW_WORK_$(1))/objects \
    NUM_CORES=$$(FLOW_THREADS_$(1)) \
    DONT_USE_CELLS='$$(FLOW_DONT_USE)' \
    SHP_SDC=$$(FLOW_SDC_$(1)) \
    -o $$(FLOW_RESULTS_$(1))/1_2_yosys.v -o $$(FLOW_RESULTS_$(1))/1_2_yosys.sdc

# The netlist and constraints are copied to where the flow's own synthesis
# would leave them, so that the flow starts at the floorplan. The flow is
# told that the copies are old, so its database of them is removed here.
# That happens only when an input's content has changed: an input that is
# merely newer (a checkout or a copy) leaves the copy as it is and marks
# it current. The partitions' views are held by their digests, and so are
# the level's settings, the layout's scripts and the flow's command line
# (FLOW_SETUP_LEVEL): a change of any of them lays the level out again
# from its floorplan.
FLOW_SETUP_$(1) = $$(FLOW_DIR)/$(1)/config.mk $$(sort $$(wildcard $$(FLOW_DIR)/scripts/*.tcl))

$$(FLOW_RESULTS_$(1))/1_2_yosys.v: $$(FLOW_NETLIST_$(1)) $$(FLOW_VIEWS_$(1)) $$(FLOW_SETUP_$(1))
	mkdir -p $$(dir $$@)
	touch $$@.views
	{ $$(if $$(FLOW_VIEWS_$(1)),sums=$$$$(sha256sum $$(FLOW_VIEWS_$(1))) && echo "$$$$sums" | cut -c1-64 &&,) \
	  cd $$(FLOW_DIR) && sha256sum $$(patsubst $$(FLOW_DIR)/%,%,$$(FLOW_SETUP_$(1))) && \
	  echo "NUM_CORES=$$(FLOW_THREADS_$(1)) DONT_USE_CELLS=$$(FLOW_DONT_USE)"; } > $$@.views.new
	if [ -f $$@ ] && cmp -s $$< $$@ && cmp -s $$@.views.new $$@.views; then \
	  touch $$@; \
	else \
	  cp $$< $$@ && rm -f $$(FLOW_RESULTS_$(1))/1_synth.odb $$(FLOW_RESULTS_$(1))/1_synth.sdc; \
	fi
	mv $$@.views.new $$@.views

$$(FLOW_RESULTS_$(1))/1_2_yosys.sdc: $$(FLOW_SDC_$(1))
	mkdir -p $$(dir $$@)
	if [ -f $$@ ] && cat $$^ | cmp -s - $$@; then \
	  touch $$@; \
	else \
	  cat $$^ > $$@ && rm -f $$(FLOW_RESULTS_$(1))/1_synth.odb $$(FLOW_RESULTS_$(1))/1_synth.sdc; \
	fi

.PHONY: flow-inputs-$(1) flow-stage-$(1) flow-restart-$(1) flow-def-$(1)
.PHONY: flow-report-$(1) flow-check-$(1) flow-abstract-$(1) flow-gate-$(1)
.PHONY: $$(foreach stage,$$(FLOW_STAGES),flow-$$(stage)-$(1))

flow-inputs-$(1): $$(FLOW_RESULTS_$(1))/1_2_yosys.v $$(FLOW_RESULTS_$(1))/1_2_yosys.sdc

# Each stage target runs the stages before it that are out of date.
$$(foreach stage,$$(filter-out finish,$$(FLOW_STAGES)),flow-$$(stage)-$(1)): flow-%-$(1): flow-inputs-$(1)
	$$(flow_make_$(1)) $$*

# The flow's final report deletes every routing obstruction before it writes
# the final DEF, which would leave the keep-out open to chip integration.
# The DEF is written again from the final database, which is saved before
# the deletion, and the GDS is then streamed from it. A second call on a
# finished level rewrites no final file.
flow-finish-$(1): flow-inputs-$(1)
	$$(flow_make_$(1)) $$(FLOW_WORK_$(1))/logs/6_report.log
	$$(call flow_export,$(1),6_final)
	$$(call flow_stream,$(1))
	$$(if $$(filter $(1),$$(FLOW_PARTITIONS)),$$(FLOW_PYTHON) $$(FLOW_DIR)/scripts/merge_names.py \
	  --input $$(FLOW_RESULTS_$(1))/6_final.gds --output $$(FLOW_RESULTS_$(1))/6_final.merge.gds --prefix $(1))

# After a hook or setting has changed, the stage it belongs to and every
# later one are cleared: make flow-restart-LEVEL FLOW_FROM=place
flow-restart-$(1):
	$$(flow_make_$(1)) $$(FLOW_CLEAN_$$(FLOW_FROM))

# Any stage target of the flow itself, such as do-5_1_grt
flow-stage-$(1): flow-inputs-$(1)
	$$(flow_make_$(1)) $$(FLOW_TARGET)

# DEF of the floorplan, the placed and the final design, for the checks and
# pictures, written again whenever its database's content has changed. A
# stage that the last run did not reach leaves no DEF, so that no check
# reads an earlier run's layout.
flow-def-$(1):
	$$(call flow_export,$(1),2_floorplan)
	$$(call flow_export,$(1),3_place)
	$$(call flow_export,$(1),6_final)

flow-report-$(1):
	$$(flow_make_$(1)) run RUN_SCRIPT=$$(FLOW_DIR)/scripts/placed_report.tcl RUN_LOG_NAME_STEM=placed_report

flow-check-$(1): flow-def-$(1)
	$$(FLOW_PYTHON) $$(PROJECT_DIR)/scripts/check_floorplan.py --level $(1) \
	  --config $$(FLOW_DIR)/$(1)/config.mk --flow $$(FLOW_DIR)/flow.mk \
	  --floorplan $$(FLOW_RESULTS_$(1))/2_floorplan.def \
	  --placed $$(FLOW_RESULTS_$(1))/3_place.def \
	  --lef $$(FLOW_HOME)/platforms/asap7/lef $$(FLOW_CHECK_LEFS_$(1))

# One timing view a session, so that each corner keeps its own delays. The
# view is taken from the last stage that is newer than the one before it.
# A view or LEF whose content is unchanged keeps its file and date, so that
# the top is not laid out again.
flow-abstract-$(1):
	stage=$$$$($$(FLOW_PYTHON) $$(FLOW_DIR)/scripts/flow_gate.py --results $$(FLOW_RESULTS_$(1)) --last-stage) && \
	$$(flow_make_$(1)) run CORNERS=slow ABSTRACT_SOURCE=$$$$stage SHP_VIEW_SDC=$$(FLOW_SDC_$(1)) \
	  RUN_SCRIPT=$$(FLOW_DIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow && \
	$$(flow_make_$(1)) run CORNERS=fast ABSTRACT_SOURCE=$$$$stage SHP_VIEW_SDC=$$(FLOW_SDC_$(1)) \
	  RUN_SCRIPT=$$(FLOW_DIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast && \
	$$(flow_make_$(1)) run CORNERS=typical ABSTRACT_SOURCE=$$$$stage SHP_VIEW_SDC=$$(FLOW_SDC_$(1)) \
	  RUN_SCRIPT=$$(FLOW_DIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical

# Figures of the last stage reached, held to the limits and the listed misses.
# The final layout's slack is also taken one corner a session by the timer
# that sign-off uses.
flow-gate-$(1):
	rm -f $$(FLOW_WORK_$(1))/reports/final_timing_*.txt
	stage=$$$$($$(FLOW_PYTHON) $$(FLOW_DIR)/scripts/flow_gate.py --results $$(FLOW_RESULTS_$(1)) --last-stage) && \
	$$(flow_make_$(1)) run FLOW_STAGE=$$$$stage RUN_SCRIPT=$$(FLOW_DIR)/scripts/stage_report.tcl RUN_LOG_NAME_STEM=stage_report && \
	if [ $$$$stage = 6_final ]; then \
	  for corner in $$(FLOW_FINAL_CORNERS); do \
	    $$(flow_make_$(1)) run OPENROAD_EXE=$$(FLOW_FINAL_TIMER) SHP_CORNER=$$$$corner \
	      RUN_SCRIPT=$$(FLOW_DIR)/scripts/final_timing.tcl RUN_LOG_NAME_STEM=final_timing_$$$$corner || exit 1; \
	  done; \
	fi
	$$(FLOW_PYTHON) $$(FLOW_DIR)/scripts/flow_gate.py --results $$(FLOW_RESULTS_$(1)) \
	  --logs $$(FLOW_WORK_$(1))/logs --reports $$(FLOW_WORK_$(1))/reports \
	  --level $(1) --target $$(FLOW_CI_STAGE_$(1)) --pending $$(PROJECT_DIR)/signoff/pending
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# ----------------------------------------------------------------------------
# Whole flow
# ----------------------------------------------------------------------------

.PHONY: flow-partitions flow-place flow-grt flow-defs flow-checks floorplan-check flow-ci flow-ci-stages

FLOW_PARTITION_STAGE ?= place
flow-partitions:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j 2 $(foreach level,$(FLOW_PARTITIONS),flow-$(FLOW_PARTITION_STAGE)-$(level))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j 2 $(foreach level,$(FLOW_PARTITIONS),flow-abstract-$(level))

# The top needs the partitions' views, which continuous integration builds
# on its own.
FLOW_TOP_NEEDS ?= flow-partitions
flow-place-shp_top flow-cts-shp_top flow-grt-shp_top flow-route-shp_top flow-finish-shp_top: $(FLOW_TOP_NEEDS)

# The partitions' views are made by the partitions' own flows.
$(FLOW_VIEWS_shp_top): $(FLOW_TOP_NEEDS) ;

flow-place: flow-place-shp_top

flow-grt: FLOW_PARTITION_STAGE = grt
flow-grt: flow-grt-shp_top

# Every level to GDS, the top on the routed partitions' views
flow-final: FLOW_PARTITION_STAGE = finish
flow-final: flow-finish-shp_top

flow-defs:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k $(foreach level,$(FLOW_LEVELS),flow-def-$(level))

flow-checks: $(foreach level,$(FLOW_LEVELS),flow-check-$(level))

# A level whose floorplan check misses is listed in signoff/pending under
# floorplan_final with its reason, and the step then fails only on an
# unlisted miss or on a listed level that passes.
FLOORPLAN_LISTED = $(shell awk '$$1 == "floorplan_final" { print $$2 }' $(PROJECT_DIR)/signoff/pending)

floorplan-check:
	@failed=""; \
	for level in $(FLOW_LEVELS); do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flow-check-$$level; then \
	    verdict=pass; else verdict=miss; fi; \
	  case " $(FLOORPLAN_LISTED) " in *" $$level "*) listed=yes ;; *) listed=no ;; esac; \
	  if [ $$verdict = miss ] && [ $$listed = no ]; then failed="$$failed $$level"; fi; \
	  if [ $$verdict = pass ] && [ $$listed = yes ]; then \
	    echo "floorplan check $$level passes: remove its floorplan_final row from signoff/pending"; failed="$$failed $$level"; fi; \
	  echo "floorplan check $$level: $$verdict (listed: $$listed)"; \
	done; \
	[ -z "$$failed" ] || { echo "floorplan checks failed:$$failed"; exit 1; }

# Every level runs as far as it goes, the partitions side by side; the top
# is then built against the views of whatever stage they reached. The gates
# judge every level even when a stage failed.
flow-ci-stages:
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k -j 2 $(foreach level,$(FLOW_PARTITIONS),flow-$(FLOW_CI_STAGE_$(level))-$(level))
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k -j 2 $(foreach level,$(FLOW_PARTITIONS),flow-abstract-$(level))
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k FLOW_TOP_NEEDS= flow-$(FLOW_CI_STAGE_shp_top)-shp_top
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k flow-defs

flow-ci: flow-ci-stages
	failed=0; \
	for level in $(FLOW_LEVELS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flow-gate-$$level || failed=1; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each level's GDS, abstract, timing views by corner, netlist, parasitics
# and constraints, from its final layout. The top's abstract and timing
# views are what chip integration places and times.
FLOW_VIEWS_DIR ?= $(PROJECT_DIR)/build/views
FLOW_VIEW_CORNERS = slow typical fast
FLOW_VIEW_WORK    ?= $(PROJECT_DIR)/build/views-work
FLOW_VIEW_CPUS    ?= 12-14

# The parasitics handed off are sign-off's own extraction, which the check
# below times again. Its tolerance covers the reference register, which is
# chosen once for every corner where sign-off chooses one in each. Both
# lie within a fraction of a picosecond of the mean arrival, midway
# between early and late, but the checks read their early or late arrival,
# and those differ between the two registers by up to 1.9 ps (run r07).
# Both sessions read the sequential cells' Liberty as sign-off does,
# without the condition on the clock gates' CLK to GCLK arc: with it,
# shift mode disables that arc and every register behind a clock gate
# loses its clock.
FLOW_VIEW_SIGNOFF      ?= $(PROJECT_DIR)/build/signoff
FLOW_VIEW_TOLERANCE_PS ?= 2.5

.PHONY: flow-views $(foreach level,$(FLOW_LEVELS),flow-views-$(level))

flow-views: flow-final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-abstract-shp_top
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(foreach level,$(FLOW_LEVELS),flow-views-$(level))

$(foreach level,$(FLOW_LEVELS),flow-views-$(level)): flow-views-%:
	$(FLOW_PYTHON) $(FLOW_DIR)/scripts/flow_gate.py --results $(FLOW_BUILD)/$*/results --reached 6_final
	rm -rf $(FLOW_VIEWS_DIR)/$*
	mkdir -p $(FLOW_VIEWS_DIR)/$*
	cp $(FLOW_BUILD)/$*/results/6_final.gds $(FLOW_VIEWS_DIR)/$*/$*.gds
	cp $(FLOW_BUILD)/$*/results/6_final.v $(FLOW_VIEWS_DIR)/$*/$*.v
	cp $(FLOW_VIEW_SIGNOFF)/$*/parasitics/SS.spef $(FLOW_VIEWS_DIR)/$*/$*.spef
	cp $(FLOW_BUILD)/$*/results/6_final.def $(FLOW_VIEWS_DIR)/$*/$*.def
	cp $(FLOW_BUILD)/$*/results/$*.lef $(FLOW_VIEWS_DIR)/$*/$*.lef
	$(foreach corner,$(FLOW_VIEW_CORNERS),cp $(FLOW_BUILD)/$*/results/$*_$(corner).lib $(FLOW_VIEWS_DIR)/$*/$*_$(corner).lib &&) true
	taskset -c $(FLOW_VIEW_CPUS) $(FLOW_PYTHON) $(FLOW_DIR)/scripts/handoff.py sdc --level $* \
	  --views $(FLOW_VIEWS_DIR) --work $(FLOW_VIEW_WORK) --flow-home $(FLOW_HOME) \
	  --signoff $(FLOW_VIEW_SIGNOFF) --signoff-liberty
	taskset -c $(FLOW_VIEW_CPUS) $(FLOW_PYTHON) $(FLOW_DIR)/scripts/handoff.py check --level $* \
	  --views $(FLOW_VIEWS_DIR) --work $(FLOW_VIEW_WORK) --flow-home $(FLOW_HOME) \
	  --signoff $(FLOW_VIEW_SIGNOFF) --signoff-liberty --tolerance-ps $(FLOW_VIEW_TOLERANCE_PS)
	ls -l $(FLOW_VIEWS_DIR)/$*

# The check must refuse each bad input, on the selector's views
.PHONY: flow-views-cases
flow-views-cases:
	taskset -c $(FLOW_VIEW_CPUS) $(FLOW_PYTHON) $(PROJECT_DIR)/tests/cases/handoff/bad_inputs.py \
	  --views $(FLOW_VIEWS_DIR) --out $(FLOW_VIEW_WORK)/cases \
	  --run "$(FLOW_PYTHON) $(FLOW_DIR)/scripts/handoff.py --flow-home $(FLOW_HOME) --signoff $(FLOW_VIEW_SIGNOFF)"

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

# Each level is drawn from its placed and its final DEF into runs/pictures,
# the top with its partitions' final layouts inside. The pictures are
# committed, so a run that renews them names itself in FLOW_PICTURE_NOTE.
FLOW_PICTURES     ?= $(PROJECT_DIR)/runs/pictures
FLOW_PICTURE_NOTE ?=

FLOW_PICTURE_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_*.lef) \
                    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
                    $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
                    $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/results/$(level).lef)

FLOW_PICTURE_STRAPS_shp_bank     = M5 M6
FLOW_PICTURE_STRAPS_shp_selector = M5 M6
FLOW_PICTURE_STRAPS_shp_top      = M9 M8
FLOW_PICTURE_WIDTH_shp_bank      = 600
FLOW_PICTURE_WIDTH_shp_selector  = 600
FLOW_PICTURE_WIDTH_shp_top       = 480
FLOW_PICTURE_PARTS_shp_top       = $(foreach level,$(FLOW_PARTITIONS),$(level)=$(FLOW_BUILD)/$(level)/results/6_final.def)

# $(call flow_picture,LEVEL,STAGE,NAME) draws one stage's DEF of a level.
define flow_picture
QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS_$(1)) $(FLOW_KLAYOUT) -z -nc -rx -r $(FLOW_DIR)/scripts/layout_picture.py \
  -rd def_file=$(FLOW_BUILD)/$(1)/results/$(2).def -rd lefs="$(FLOW_PICTURE_LEFS)" \
  -rd partitions="$(FLOW_PICTURE_PARTS_$(1))" -rd straps="$(FLOW_PICTURE_STRAPS_$(1))" \
  -rd png=$(FLOW_PICTURES)/$(1)_$(3).png -rd width=$(FLOW_PICTURE_WIDTH_$(1)) -rd note="$(FLOW_PICTURE_NOTE)"
endef

.PHONY: flow-pictures flow-floorplan-picture $(foreach level,$(FLOW_LEVELS),flow-picture-$(level))

flow-pictures: $(foreach level,$(FLOW_LEVELS),flow-picture-$(level)) flow-floorplan-picture

$(foreach level,$(FLOW_LEVELS),flow-picture-$(level)): flow-picture-%: flow-def-%
	mkdir -p $(FLOW_PICTURES)
	$(call flow_picture,$*,3_place,place)
	$(call flow_picture,$*,6_final,final)

flow-picture-shp_top: $(foreach level,$(FLOW_PARTITIONS),flow-def-$(level))

# Floorplan record of the top: partitions, memories, spine and keep-out
# drawn as filled outlines
FLOW_FLOORPLAN_PICTURE ?= $(FLOW_PICTURES)/shp_top_floorplan.png

flow-floorplan-picture: flow-def-shp_top
	QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS_shp_top) $(FLOW_KLAYOUT) -z -nc -rx -r $(FLOW_DIR)/scripts/floorplan_picture.py \
	  -rd gds=$(FLOW_BUILD)/shp_top/results/6_final.gds \
	  -rd def_file=$(FLOW_BUILD)/shp_top/results/6_final.def \
	  -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef" \
	  -rd png=$(FLOW_FLOORPLAN_PICTURE) -rd width=800 -rd font=2

# Clock tree of the top over its floorplan, with the top's registers at the
# partition edges taken from the flat timing's register pairs. Both inputs
# are read as they stand, so the DEF must come from the layout that the
# flat timing was run on. The picture goes to the run's own folder.
FLOW_PICTURE_RUN   ?=
FLOW_CLOCK_DEF     ?= $(FLOW_BUILD)/shp_top/results/6_final.def
FLOW_CLOCK_PAIRS   ?= $(PROJECT_DIR)/build/flat/func_slow/crossings.tsv
FLOW_CLOCK_PICTURE ?= $(PROJECT_DIR)/runs/pictures/$(FLOW_PICTURE_RUN)/shp_top_clock.png
FLOW_CLOCK_INPUTS   = $(FLOW_CLOCK_DEF) $(FLOW_CLOCK_PAIRS) $(FLOW_PICTURE_LEFS)

.PHONY: flow-clock-picture

flow-clock-picture:
	@[ -n "$(FLOW_PICTURE_RUN)" ] || { echo "flow-clock-picture: FLOW_PICTURE_RUN must name the run" >&2; exit 1; }
	@for input in $(FLOW_CLOCK_INPUTS); do \
	  [ -f $$input ] || { echo "flow-clock-picture: $$input is missing" >&2; exit 1; }; \
	done
	mkdir -p $(dir $(FLOW_CLOCK_PICTURE))
	QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS_shp_top) $(FLOW_KLAYOUT) -z -nc -rx -r $(FLOW_DIR)/scripts/clock_picture.py \
	  -rd def=$(FLOW_CLOCK_DEF) -rd pairs=$(FLOW_CLOCK_PAIRS) -rd lefs="$(FLOW_PICTURE_LEFS)" \
	  -rd out=$(FLOW_CLOCK_PICTURE) -rd run=$(FLOW_PICTURE_RUN) -rd width=$(FLOW_PICTURE_WIDTH_shp_top)
