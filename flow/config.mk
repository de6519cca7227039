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

MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS            = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS            = $(MACRO_LIBS) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Setup at SS and hold at FF in every stage. The macros have a typical view
# only, which both corners read.
export CORNERS                    = slow fast
export SLOW_LIB_FILES             = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES             = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) \
                                     $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export OUTLINE_UTILIZATION        = 62
export OUTLINE_ASPECT             = 1.30

# Outline at RTL freeze, bounding box and notch corner in um, as derived
# from the frozen RTL at OUTLINE_UTILIZATION and OUTLINE_ASPECT. Empty, the
# outline follows the synthesized area again.
export OUTLINE_BOX                = 193.266 251.370
export OUTLINE_NOTCH              = 125.604 138.240
export NOTCH_WIDTH                = 0.35
export NOTCH_HEIGHT               = 0.45

export MACRO_HALO                 = 2.0
export TILE_CHANNEL               = 20.0
export WINDOW_CHANNEL             = 10.0
export SOUTH_BAND                 = 35.0
export NOTCH_COLUMN               = 16.0
export NOTCH_PIN_OFFSET           = 3.0
export NOTCH_ROW_GAP              = 0.5
export MACRO_ROWS_HALO_X          = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y          = $(MACRO_HALO)
export MACRO_PLACE_HALO           = $(MACRO_HALO) $(MACRO_HALO)

# Routing layers and their capacity margins are set with the tracks, so
# that placement already sees them.
export FASTROUTE_TCL              = $(FLOW_DIR)/fastroute.tcl

export PRE_FLOORPLAN_TCL          = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL              = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL         = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL        = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL       = $(FLOW_DIR)/post_macro_place.tcl
export PDN_TCL                    = $(FLOW_DIR)/pdn.tcl

export SCAN_CHAINS                = 16
export SCAN_SYNC_FIRST_STAGE      = *first_stage*
export SCAN_ENABLE_LEAF_FANOUT    = 24
export SCAN_ENABLE_BRANCH_FANOUT  = 8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY_LB_ADDON     = 0.10
export GPL_TIMING_DRIVEN          = 1
export GPL_ROUTABILITY_DRIVEN     = 1
export NOTCH_CORNER_DENSITY       = 40
export NOTCH_CORNER_REACH         = 40.0

# Port buffers by direction. Left to choose, the placement takes the
# smallest buffer of the kit, the hold cell HB1xp67, for every port. An
# output needs that delay: its budget has no minimum delay at the mean
# clock arrival, and with BUFx2 in its place the repairs put 2,946 hold
# cells ahead of the output buffers (run hold_t3). An input buffer drives the
# block's net into its logic and flops, where the plain BUFx2 gives a sharp
# edge; the global placement hook swaps the input buffers to it
# (post_global_place.tcl).
export BUFFER_PORTS_ARGS          = -buffer_cell HB1xp67_ASAP7_75t_L
export INPUT_PORT_BUFFER          = BUFx2_ASAP7_75t_L

export PRE_GLOBAL_PLACE_TCL       = $(FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL      = $(FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL            = $(FLOW_DIR)/post_resize.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Times in ps, as the libraries give them
export CTS_ARGS                   = -sink_clustering_enable -repair_clock_nets -no_gate_clones \
                                     -max_skew 25 -max_sink_slew 60 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING     = 1

# The chains are stitched again along the tree after it is built. A chain
# whose first flop then lies more than 50 um from its scan input cells gets
# a BUFx4 after them (flow/scan.tcl, scan_input_drive): the last hold cell
# of chain 6 drove 17.4 fF of wire to its first flop 100 um away, 0.32 ns
# at SS in shift mode against 0.32 ns (run so_r18).
export SCAN_INPUT_REACH           = 50

# Hold is repaired after the tree and again on global routes with no
# margin of the flow's own; the repair still pads the ends that meet hold
# narrowly. The 6 ps in hand are kept on the extracted wires of the routing
# stage alone (flow.mk): with 6 ps here as well, run hold_t5 ended with the
# same hold slack (+8.4 against +8.5 ps at the flow check) and 109 more hold
# cells than run hold_t6.
export HOLD_SLACK_MARGIN          = 0

export PRE_CTS_TCL                = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL               = $(FLOW_DIR)/post_cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export GLOBAL_ROUTE_ARGS          = -congestion_iterations 50 -verbose
export POST_GLOBAL_ROUTE_TCL      = $(FLOW_DIR)/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL      = $(FLOW_DIR)/post_detail_route.tcl

# The last slew repair on the global routes aims at 90% of the library's
# limit, because extracted wires put one scan input 1% over a limit that
# the estimate had met (run route_r3).
export ROUTE_SLEW_MARGIN          = 10
# The hold repair keeps 8 ps more at the macros' pins, because the second
# route moved hold there by 11 ps (-5.2 ps at the link file's write mask,
# -8.8 ps at sign-off, with the clock nets behind the window's gates routed
# anew).
export ROUTE_MACRO_HOLD_MARGIN    = 8
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# The SRAM and RF views have no layout, so the merge leaves them empty.
export GDS_ALLOW_EMPTY            = fake.*
export PRE_FINAL_REPORT_TCL       = $(FLOW_DIR)/pre_final_report.tcl
