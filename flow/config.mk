# ----------------------------------------------------------------------------
# config.mk
# OpenROAD flow settings of pasilla_ldpc by stage
# ----------------------------------------------------------------------------

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/settings.mk

export PLATFORM        = asap7
export DESIGN_NAME
export DESIGN_NICKNAME = $(DESIGN_NAME)
export ASAP7_USE_VT    = $(LAYOUT_VT)
export NUM_CORES       = $(THREADS)

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

export SDC_FILE        = $(FLOW_DIR)/constraints/func.sdc

# Both modes at once for the repairs after the clock tree
export FLOW_SDC_FILE   = $(FLOW_DIR)/constraints/flow.sdc
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Setup is judged at the slow corner and hold at both.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# DIE_AREA and CORE_AREA come from the measured cell area (outline.tcl).
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/scripts/floorplan_pre.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/pdn.tcl

export FLOW_SCRIPTS        = $(FLOW_DIR)/scripts
export FRONT_END_END_UM
export LLR_STORE_END_UM
export MACRO_ROW_HALO_X_UM
export MACRO_ROW_HALO_Y_UM
export MACRO_GRID_HALO_UM
export ROW_MIN_WIDTH_UM
export RESERVED_LAYER
export RESERVED_FIRST_UM
export RESERVED_PITCH_UM

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Scan chains are stitched by location once the cells have a place.
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/scan_stitch.tcl

# Setup repair after detailed placement, with the same barred cells
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair_pre.tcl

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The SRAM clock pins leave the tree before it is built and join a register
# leaf after it, and the trunk nets get a rule of double width and spacing.
# The clock muxes stay beside their pins. The tree builder's own options
# are set with the layout tool in tools/tools.mk.
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE           = $(FLOW_DIR)/constraints/func.sdc

# After the tree, on the core tree (clock_shape.tcl), the clock gates and
# muxes take their SLVT twin, a buffer that drives one tree cell or gate
# closer than CLOCK_SHORT_STAGE_UM is taken out where its subtree ends
# within CLOCK_SHORT_WINDOW_PS of its clock's latest and its earliest stays
# within CLOCK_SHORT_SPREAD_PS of that, and the gates there are sized.
export CLOCK_SHAPE_ROOTS     = core_clk
export CLOCK_SHORT_STAGE_UM  = 10
export CLOCK_SHORT_WINDOW_PS = 25
# The leaves' outputs spread over 41 ps at the clock tree stage of run
# cts-6; removals keep them within this spread of the latest.
export CLOCK_SHORT_SPREAD_PS = 45

# The scan_clk padding aims this much later than its target on the
# estimate, for what the route adds to the core tree beyond the spine
# (run cts-5).
export SCAN_ROUTED_OFFSET_PS = 30

# ----------------------------------------------------------------------------
# Clock tree repair
# ----------------------------------------------------------------------------

# On the routed database, at the slow corner, a clock that ends later than
# 370 ps or has more than 50 ps of skew gets the tree repair. The flow's
# own upsizing then works on core_clk and scan_clk, for up to 200 tries
# and down to 360 ps at most, and keeps a change that brings the clock's
# latest pin 0.3 ps earlier or more.
export CLOCK_REPAIR_LATE_PS = 370
export CLOCK_REPAIR_SKEW_PS = 50
export CLOCK_ECO_CLOCKS     = core_clk scan_clk
export CLOCK_ECO_ROUNDS     = 200
export CLOCK_ECO_TARGET_PS  = 360
export CLOCK_ECO_GAIN_PS    = 0.3

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The routed database gets a hold repair on its extracted wires, with both
# corners loaded. The margin covers what is left between this extraction
# and the sign-off's.
export ECO_HOLD_MARGIN_PS = 5

# The SRAM data and address pins read about 6 ps less hold slack in the
# sign-off than in the repair, so they get this much more margin on top.
export ECO_SRAM_HOLD_MARGIN_PS = 6

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_report_pre.tcl

export SKIP_REPORT_METRICS = 1
