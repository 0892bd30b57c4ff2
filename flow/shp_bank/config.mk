# ============================================================================
# config.mk  Bank partition layout settings
# ============================================================================

export DESIGN_NAME     = shp_bank
export DESIGN_NICKNAME = shp_bank
export PLATFORM        = asap7
export ASAP7_USE_VT    = RVT LVT SLVT

SHP_SCRIPTS = $(dir $(DESIGN_CONFIG))../scripts

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export SHP_UTILIZATION    = 0.62
export SHP_MACRO_HALO     = 2.0
export SHP_ROW_HALO       = 2.0
export SHP_TABLE_CHANNEL  = 10.0
# The outline must stay within the 26,700 um2 allowed. With the 8,794 um2
# of cells of release 1.5 the core needs 286.2 row pairs at a channel of
# 7.8 um (26,706 um2), and 285.2 at 7.2 um, one pair lower.
export SHP_HEAD_CHANNEL   = 7.2
export SHP_READ_BAND_DENSITY = 0


export PRE_FLOORPLAN_TCL   = $(SHP_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL       = $(SHP_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL  = $(SHP_SCRIPTS)/post_floorplan_bank.tcl
export MACRO_PLACEMENT_TCL = $(SHP_SCRIPTS)/macros_bank.tcl
export MACRO_PLACE_HALO    = 2.0 2.0
export TAPCELL_TCL         = $(SHP_SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(SHP_SCRIPTS)/pdn_partition.tcl
export PRE_PDN_TCL         = $(SHP_SCRIPTS)/pdn_channels_close.tcl
export POST_PDN_TCL        = $(SHP_SCRIPTS)/pdn_channels_open.tcl

# Rows end at every macro halo. At an M5 pitch of 5.4 um the rail of a row
# beside a head macro ran 4.4 um from its halo to the first M5 strap, and a
# clock buffer at that end read 0.614% of drop against the bank's 0.6%.
export SHP_M5_PITCH        = 2.7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export SHP_SCAN_CHAINS        = clk:0-11
# A stronger port buffer, since a chain's first flop missed setup by 0.8 ps
# in func mode behind the smallest one, which repairs may not resize.
export SHP_SCAN_PORT_BUFFER   = BUFx4_ASAP7_75t_R
# Registers that drive only an output port are moved onto their pins before
# the chains are stitched, since the placer left the candidate and response
# registers 60 to 125 um from the east and south pins.
export POST_GLOBAL_PLACE_TCL  = $(SHP_SCRIPTS)/post_global_place_bank.tcl
export PLACE_DENSITY_LB_ADDON = 0.10
# The placer swells cells where routes would fill more than 90% of a
# region, not 100%, because the read multiplexer of the four tables and
# the hold buffers added after placement left a few regions at 117% of
# what detailed routing could fill.
export GLOBAL_PLACEMENT_ARGS  = -routability_target_rc_metric 0.9

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(SHP_SCRIPTS)/macro_clocks_detach.tcl

# Without a limit the tree builder left four input registers of vt and
# the intake, 55 to 100 um into the core, on two late branches at 313 to
# 320 ps against 296 to 302 ps for the other port registers (run r22), a
# port skew of 23.3 ps against 20.8 ps. A limit of 16 ps bounds every
# branch, and clusters of 12 sinks let the tree reach it, as at the
# selector.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 16 -sink_clustering_size 12
export POST_CTS_TCL           = $(SHP_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Detailed routing moved the bank's worst slacks by up to 8 ps from global
# route, so the repairs before it keep 5 ps of setup and hold in hand.
export SETUP_SLACK_MARGIN     = 5
export HOLD_SLACK_MARGIN      = 5

# Sign-off's extraction read 24 pins of the scan enable tree up to 22 ps
# over the 320 ps slew limit that the flow's repairs had just met, so the
# repairs keep a fifth of the slew and load limits in hand.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# Global route overflow lies almost all on the vertical layers, so those
# keep a smaller reserve.
export SHP_LAYER_ADJUSTMENTS = M2 0.25 M3 0.10 M4 0.25 M5 0.10 M6 0.25
export PRE_GLOBAL_ROUTE_TCL  = $(SHP_SCRIPTS)/route_layers.tcl

# ----------------------------------------------------------------------------
# Last repair on the routed database
# ----------------------------------------------------------------------------

# Hold keeps a margin in hand for what flat timing across the levels and
# sign-off's own extraction may add to this level's own figure.
export PRE_FILLCELL_TCL     = $(SHP_SCRIPTS)/eco.tcl
# The repair's hold buffers before the tables cost up to 6 ps of setup
# once rerouted, and sign-off read the first layout of release 1.5 at
# +3.1 ps of setup where OpenSTA on the flow's extraction read +6.7 ps, so
# the bank keeps 10 ps of setup in hand here.
export SHP_ECO_SETUP_MARGIN = 10
export SHP_ECO_HOLD_MARGIN  = 5
# Sign-off read the input ev_data[17] 0.7 ps short of hold where OpenSTA
# on the flow's extraction read it 1.5 ps over (commit fc49d9f), and a
# hold margin of 8 ps cost the bank setup and hold elsewhere. Inputs under
# a hold limit get slower cells instead, each kept only where every end
# behind it keeps 15 ps of setup. This step read ev_data[4] at 12.1 ps of
# hold on the layout of run r22, where the hand-off views read -0.01 ps at
# the slow corner and sign-off +0.87 ps. A limit of 16 ps left the inputs
# vt[2] and vt[18] at 2.4 and 2.6 ps of setup behind swapped cells on the
# layout of release 1.5, and at 8 ps sign-off read ev_data[37] 0.9 ps
# short of setup behind its swapped buffer, where this step read 5.8 ps in
# hand. The limit is 4 ps, and a swap is kept only where 20 ps of setup
# stay behind it.
export SHP_ECO_INPUT_HOLD   = 4
export SHP_ECO_INPUT_SETUP  = 20
export SHP_ECO_SLEW_MARGIN  = 20
# The layout tool's extraction read the wire of ev_data[9] 9% lighter than
# sign-off's, and the path into its register 4.5 ps faster (run r09), so
# every input under 40 ps of setup has its buffer moved onto its pin. At
# 15 ps the input vt[11] kept its buffer beside the register, behind 28 ps
# of wire from the pin, and 2.9 ps of setup on the layout of release 1.5,
# and at 25 ps ev_data[37] kept it behind 34 ps of wire, where sign-off
# read it 0.9 ps short of setup.
export SHP_ECO_PORT_MARGIN  = 40
# Sign-off read 16 scan enable pins up to 47 ps over the slew limit, on a
# tree that the repairs could not see under case analysis.
export SHP_ECO_SCAN_FREE    = 1
