# ============================================================================
# tools.mk  Tool commands and options for every step
# ============================================================================

# ============================================================================
# Machine
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
CPUS      ?= 0-7
PINNED    := taskset -c $(CPUS)

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_TOOL   := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_VTS     := RVT LVT SLVT

# The first Liberty file sets the units, so the kit's cells (ps, fF) come
# first and the macros (ns, pF) last.
SYNTH_LIBS := $(foreach vt,$(ASAP7_VTS), \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
              $(ASAP7_LIB_DIR)/fakeram_256x128.lib \
              $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# The platform's own exclusions, then every flop without a scan twin of the
# same pins (DFFHQNx1 to x3 become SDFHx1 to x3 in layout), and latches.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*

SYNTH_FLAGS := --threads $(THREADS) --same-polarity

# $(call synthesize,LEVEL,OUT_DIR,SDC,FILES,BLACKBOXES,EXTRA_LIBS,RESETS)
synthesize = mkdir -p $(2) && \
  SYNTH_LIBS="$(SYNTH_LIBS) $(6)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_FILES="$(4)" \
  SYNTH_BLACKBOXES="$(5)" \
  SYNTH_RESETS="$(7)" \
  SYNTH_THREADS="$(THREADS)" \
  $(PINNED) $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(3) > $(2)/synth.log 2>&1 \
  || { tail -n 30 $(2)/synth.log; exit 1; }

# ============================================================================
# Place and route
# ============================================================================

PNR_TOOL := laypnr
PNR_EXE  := /usr/local/bin/laypnr

# ============================================================================
# Simulation
# ============================================================================

SIM_TOOL := poppy

# $(call simulate,FILES,TOP,PLUSARGS,LOG)
simulate = $(PINNED) $(SIM_TOOL) sim --threads 4 --top $(2) $(1) $(3) > $(4) 2>&1

# Every register and memory of PART from random two-state values at time 0
# $(call simulate_random,FILES,TOP,PLUSARGS,LOG,SEED,PART)
simulate_random = $(PINNED) $(SIM_TOOL) sim --threads 1 --top $(2) $(1) $(3) --two-state=random:$(5) --two-state-module $(6) > $(4) 2>&1

# ============================================================================
# Equivalence
# ============================================================================

EQUIV_TOOL := eqcheck

# $(call prove,LEVEL,NETLIST,STAGES,WORK_DIR,CLOCKS,BLACKBOXES,FILES)
prove = $(PINNED) python3 tools/equiv.py --top $(1) --netlist $(2) --stages $(3) --work $(4) \
  $(foreach clock,$(5),--clock $(clock)) $(foreach box,$(6),--blackbox $(box)) \
  $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --threads $(THREADS) $(7)

# A layout's netlist in functional mode: inputs held at constants, and
# outputs that the RTL ties off left out of both designs
# $(call prove_held,LEVEL,NETLIST,STAGES,WORK_DIR,CLOCKS,BLACKBOXES,HOLDS,REMOVED,FILES)
prove_held = $(call prove,$(1),$(2),$(3),$(4),$(5),$(6), \
  $(foreach hold,$(7),--hold $(hold)) $(foreach port,$(8),--remove-port $(port)) \
  $(if $(filter $(1),$(EQUIV_GATE_COPIES)),--merge-gate-copies) $(9))

# The top's layout copies the clock gates that take their enable across a
# partition edge. The proof finds no partner for a copy, so each copy that
# matches its gate is folded back into it first.
EQUIV_GATE_COPIES := shp_top
EQUIV_COPY_CHECK  := python3 tools/equiv.py --check-gate-copies
