# ============================================================================
# checks.mk  Simulator commands of the scan and reset checks
# ============================================================================

SIM_TOOL   ?= poppy
CHECK_CPUS ?= 11-14

# The scripts fill in {top} and {files} (a file list). Netlists run from X
# with the kit's own cell models, whose specify blocks are left out because
# they carry no delays that the checks need.
CHECK_SIM_RTL     := taskset -c $(CHECK_CPUS) $(SIM_TOOL) sim --threads 4 --top {top} -f {files}
CHECK_SIM_NETLIST := taskset -c $(CHECK_CPUS) $(SIM_TOOL) sim --threads 4 -nospecify --top {top} -f {files}

# Timer of the port register clock arrival script of the target checks
TARGETS_TIMER := laypnr -no_init -threads $(TARGETS_THREADS) -exit

# Engine of the flat timing across the levels: the layout tool's timer, a
# quarter of a minute a session against several for the open timer
FLAT_TIMING_ENGINE := $(PNR_EXE)
