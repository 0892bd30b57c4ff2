# ============================================================================
# config.mk  Selector partition layout settings
# ============================================================================

export DESIGN_NAME     = shp_selector
export DESIGN_NICKNAME = shp_selector
export PLATFORM        = asap7
export ASAP7_USE_VT    = RVT LVT SLVT

SHP_SCRIPTS = $(dir $(DESIGN_CONFIG))../scripts

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The plan's 68%. The 27,462 synthesized cells then take a core of
# 71.28 x 100.98 um and an outline of 7,385 um2 against the 7,400 allowed.
# Taps and row ends hold about 2% of the core, so the cells start at
# about 69.7% of the rows.
export SHP_UTILIZATION    = 0.68
export SHP_ROW_HALO       = 2.0

export PRE_FLOORPLAN_TCL  = $(SHP_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL      = $(SHP_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(SHP_SCRIPTS)/scan_swap.tcl
export TAPCELL_TCL        = $(SHP_SCRIPTS)/tapcell.tcl
export PDN_TCL            = $(SHP_SCRIPTS)/pdn_partition.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export SHP_SCAN_CHAINS        = clk:0-7
export POST_GLOBAL_PLACE_TCL  = $(SHP_SCRIPTS)/scan_stitch.tcl
export PLACE_DENSITY_LB_ADDON = 0.10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export POST_CTS_TCL           = $(SHP_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The tree builder spends skew on timing unless a limit bounds it, and the
# 653 port registers along three edges then spread over 37.4 ps against the
# port skew limit of 20.8 ps. With a limit alone the tree stopped at its
# floor of 21.6 ps with the default clusters, so clusters take 12 sinks.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 16 -sink_clustering_size 12

# The first routed run missed hold by 3.5 ps at the scan and candidate inputs
# and setup by 0.6 ps at the candidate inputs, so repairs keep 10 ps of hold
# and 5 ps of setup in hand.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 5

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# Demand on the vertical layers is nearly twice that on the horizontal
# ones, so the vertical layers keep a smaller reserve.
export SHP_LAYER_ADJUSTMENTS = M2 0.25 M3 0.10 M4 0.25 M5 0.10 M6 0.25
export PRE_GLOBAL_ROUTE_TCL  = $(SHP_SCRIPTS)/route_layers.tcl

# ----------------------------------------------------------------------------
# Last repair on the routed database
# ----------------------------------------------------------------------------

# Hold keeps 5 ps in hand for what flat timing across the levels may add
# to this level's own figure.
export PRE_FILLCELL_TCL     = $(SHP_SCRIPTS)/eco.tcl
export SHP_ECO_SETUP_MARGIN = 2
export SHP_ECO_HOLD_MARGIN  = 5
