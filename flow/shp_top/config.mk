# ============================================================================
# config.mk  Top level layout settings
# ============================================================================

export DESIGN_NAME     = shp_top
export DESIGN_NICKNAME = shp_top
export PLATFORM        = asap7
export ASAP7_USE_VT    = RVT LVT SLVT

SHP_SCRIPTS = $(dir $(DESIGN_CONFIG))../scripts

# ----------------------------------------------------------------------------
# Partitions and corners
# ----------------------------------------------------------------------------

# Partition views come from each partition's own run, one corner a session.
SHP_BANK_VIEWS     ?= $(SHP_PARTITION_HOME)/shp_bank/results
SHP_SELECTOR_VIEWS ?= $(SHP_PARTITION_HOME)/shp_selector/results

export ADDITIONAL_LEFS = $(SHP_BANK_VIEWS)/shp_bank.lef \
                         $(SHP_SELECTOR_VIEWS)/shp_selector.lef
export ADDITIONAL_LIBS = $(SHP_BANK_VIEWS)/shp_bank_slow.lib \
                         $(SHP_SELECTOR_VIEWS)/shp_selector_slow.lib
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) \
                         $(SHP_BANK_VIEWS)/shp_bank_fast.lib \
                         $(SHP_SELECTOR_VIEWS)/shp_selector_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) \
                         $(SHP_BANK_VIEWS)/shp_bank_typical.lib \
                         $(SHP_SELECTOR_VIEWS)/shp_selector_typical.lib

# The partitions' layouts are merged into the top's GDS from copies whose
# via cells carry the partition's name, since the partitions' routers can
# give one via name different metal. The memories' layouts are empty, as
# in the partitions.
export ADDITIONAL_GDS  = $(SHP_BANK_VIEWS)/6_final.merge.gds \
                         $(SHP_SELECTOR_VIEWS)/6_final.merge.gds
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export SHP_ROW_HALO       = $(SHP_BLOCK_HALO)

# The banks' pin rows on the channel are 155 pins at 0.192 um, 29.8 um
# long, and their 310 nets with the 86 queue-manager nets take about 80%
# of the channel's horizontal tracks at the spine, so cells there may fill
# about the fifth that is left.
export SHP_CHANNEL_END         = 31.0
export SHP_CHANNEL_END_DENSITY = 20
export SHP_MOUTH_DEPTH         = 8.0
export SHP_MOUTH_DENSITY       = 40
export SHP_KEEPOUT_RING         = 3.0
export SHP_KEEPOUT_RING_DENSITY = 30

export PRE_FLOORPLAN_TCL   = $(SHP_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL       = $(SHP_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL  = $(SHP_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SHP_SCRIPTS)/macros_top.tcl
export MACRO_PLACE_HALO    = $(SHP_BLOCK_HALO) $(SHP_BLOCK_HALO)
export TAPCELL_TCL         = $(SHP_SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(SHP_SCRIPTS)/pdn_top.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export SHP_SCAN_CHAINS       = clk:56-59 reg_clk:60
export POST_GLOBAL_PLACE_TCL = $(SHP_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(SHP_SCRIPTS)/scan_enable_tree.tcl
export PLACE_DENSITY         = 0.60

# The scan_en and scan_mode nets are constant under the constraints and are
# repaired in the placement step alone, on estimated wires. Routed, a branch
# of the scan_en tree read 299.9 ps against the 320 ps limit, so repair
# aims 20% under the limit.
export SLEW_MARGIN           = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(SHP_SCRIPTS)/clock_edges.tcl
export POST_CTS_TCL           = $(SHP_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The partitions' trees are RVT buffers on long wires, which lose 0.57 of
# their delay from the slow corner to the fast one. An RVT tree at the top,
# with its small, loaded cells, lost 0.50, and one of LVT cells 0.55, so the
# top's tree is built of LVT cells and its registers at the edges keep
# their place against the partitions' at both corners.
export CTS_ARGS = -repair_clock_nets -latency_as_skew -root_buf BUFx16f_ASAP7_75t_L \
                  -buf_list "BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L"

# Registers and clock gates at the partition edges, lined up with the port
# registers behind each partition pin
export SHP_EDGE_VIEWS      = shp_bank $(SHP_BANK_VIEWS)/shp_bank_slow.ports $(SHP_BANK_VIEWS)/shp_bank_slow.lib \
                             shp_selector $(SHP_SELECTOR_VIEWS)/shp_selector_slow.ports $(SHP_SELECTOR_VIEWS)/shp_selector_slow.lib
export SHP_EDGE_BIAS       = 8
# On the banks' views of release 1.5 the tree landed the registers at the
# bank edges 40 ps after the banks' port registers with the bias above, and
# 33 ps before them with 35 ps less, so the banks' registers ask for less.
export SHP_EDGE_BIAS_shp_bank = -10
export SHP_EDGE_BIAS_shp_selector = -4
export SHP_EDGE_GATE_CELL  = ICGx4_ASAP7_75t_SL
export SHP_EDGE_GATE_SINKS = 8
export SHP_EDGE_DELAY_CELL = BUFx2_ASAP7_75t_L
# Gate delays stop within half a step of their aim. At 20 ps a gate of the
# responses stood 37 ps ahead of the bank register it captures once routed.
export SHP_EDGE_STEP       = 10

# Tree nets into the partitions at the plain routing rule
export SHP_PLAIN_PARTITION_CLOCKS = 1

# Candidate wires from the south banks are a few microns long, and without
# a margin they missed hold by 10 ps after global route, so hold is
# repaired with 10 ps to spare.
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Overflow is vertical alone, in the gaps beside the selector's top corners,
# so the vertical layers keep a smaller reserve.
export SHP_LAYER_ADJUSTMENTS = M2 0.25 M3 0.10 M4 0.25 M5 0.10 M6 0.25 M7 0.10
export PRE_GLOBAL_ROUTE_TCL  = $(SHP_SCRIPTS)/route_layers.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(SHP_SCRIPTS)/final_layer_rc.tcl

# ----------------------------------------------------------------------------
# Last repair on the routed database
# ----------------------------------------------------------------------------

# Hold keeps 5 ps in hand for what flat timing across the levels may add
# to this level's own figure.
export PRE_FILLCELL_TCL     = $(SHP_SCRIPTS)/eco.tcl
export SHP_ECO_SETUP_MARGIN = 2
export SHP_ECO_HOLD_MARGIN  = 5
