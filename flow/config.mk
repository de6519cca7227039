# ============================================================================
# config.mk  Layout settings of amrum_ppf
# ============================================================================

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------

export DESIGN_NAME                = amrum_ppf
export PLATFORM                   = asap7

# Synthesis maps to LVT and SLVT. The RVT buffer library is read only for
# the ports' driving cell, and the flow never maps to it.
export ASAP7_USE_VT               = LVT SLVT
export CORNER                     = WC

# Signals stay on M7 and below, and M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER          = M2
export MAX_ROUTING_LAYER          = M7

MACROS = fakeram7_256x256 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64

export ADDITIONAL_LEFS            = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS            = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
                                     $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export OUTLINE_UTILIZATION        = 62
export OUTLINE_ASPECT             = 1.30
export NOTCH_WIDTH                = 0.35
export NOTCH_HEIGHT               = 0.45

export MACRO_HALO                 = 2.0
export TILE_CHANNEL               = 10.0
export SOUTH_BAND                 = 35.0
export NOTCH_COLUMN               = 16.0
export MACRO_ROWS_HALO_X          = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y          = $(MACRO_HALO)
export MACRO_PLACE_HALO           = $(MACRO_HALO) $(MACRO_HALO)

export PRE_FLOORPLAN_TCL          = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL              = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL         = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL        = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL       = $(FLOW_DIR)/post_macro_place.tcl
export PDN_TCL                    = $(FLOW_DIR)/pdn.tcl

export SCAN_CHAINS                = 16
export SCAN_SYNC_FIRST_STAGE      = *first_stage*
export SCAN_ENABLE_LEAF_FANOUT    = 48
export SCAN_ENABLE_BRANCH_FANOUT  = 8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY_LB_ADDON     = 0.20
export GPL_TIMING_DRIVEN          = 1
export GPL_ROUTABILITY_DRIVEN     = 1
export NOTCH_CORNER_DENSITY       = 40
export NOTCH_CORNER_REACH         = 40.0

export PRE_GLOBAL_PLACE_TCL       = $(FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL      = $(FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL            = $(FLOW_DIR)/post_resize.tcl
