# ============================================================================
# flow-tools.mk  Place-and-route tool for the layout flow
# ============================================================================

export OPENROAD_EXE := $(shell command -v laypnr)
