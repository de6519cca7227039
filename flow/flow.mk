# ============================================================================
# flow.mk  Layout stages from the netlist to GDS
# ============================================================================

# PNR names the place-and-route binary in tools/tools.mk. It takes
# OpenROAD's commands, so the stock flow runs on it. Pictures and the
# floorplan check run in OpenROAD itself.
OPENROAD    ?= openroad
PNR_DIR     ?= $(BUILD)/pnr
PNR_NETLIST ?= $(SYN_NETLIST)
PNR_SDC     ?= $(SDC_FUNC)
PNR_THREADS := $(BUILD_THREADS)
PNR_CONFIG  ?= flow/config.mk
PNR_RESULTS  = $(PNR_DIR)/results/asap7/amrum_ppf/base
PNR_REPORTS  = $(PNR_DIR)/reports/asap7/amrum_ppf/base
PNR_EXE      = $(or $(PNR),$(error tools/tools.mk sets no PNR))

# GDS pins are edited with KLayout's Python module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

FLOORPLAN_DEF   = $(PNR_RESULTS)/2_floorplan.def
PLACED_DEF      = $(PNR_RESULTS)/3_place.def
CTS_DEF         = $(PNR_RESULTS)/4_cts.def
GRT_DEF         = $(PNR_RESULTS)/5_1_grt.def
ROUTED_DEF      = $(PNR_RESULTS)/5_route.def
FINAL_NETLIST   = $(PNR_RESULTS)/5_route.v
FINAL_DEF       = $(PNR_RESULTS)/6_final.def
FINAL_GDS       = $(PNR_RESULTS)/amrum_ppf.gds
CHECK_FLOORPLAN = CHECK_DEF=$(PLACED_DEF) CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
                  CHECK_LEFS='$(PNR_LEFS)' CHECK_CONFIG=$(PNR_CONFIG) \
                  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The platform file sets its own list, so this one goes on the command line.
# The platform bars every weak cell (*xp*). The hold buffers HB1xp67 to
# HB4xp67 are let through, because one of them stands in for several BUFx2
# on the hold paths into the macros.
PNR_WEAK_CELLS = A2O1A1*xp* AOI*xp* HAxp* INVxp* MAJIxp* NAND*xp* NOR*xp* O2A1O1*xp* OAI*xp* \
                 XNOR*xp* XOR*xp*
PNR_DONT_USE = *x1p*_ASAP7* $(addsuffix _ASAP7*,$(PNR_WEAK_CELLS)) SDF* ICG* DFFHQx4* DFFLQx4* \
               DFFASRHQN* DHL* DLL* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) \
       WORK_HOME=$(abspath $(PNR_DIR)) \
       OPENROAD_EXE=$(shell command -v $(PNR_EXE)) \
       NUM_CORES=$(PNR_THREADS) \
       DONT_USE_CELLS="$(PNR_DONT_USE)" \
       CLOCK_TREE_SDC=$(abspath $(PNR_SDC))

PNR_PLATFORM = $(FLOW_HOME)/platforms/asap7
PNR_MACROS   = fakeram7_256x256 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64
PNR_LEFS     = $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,$(PNR_MACROS),$(PNR_PLATFORM)/lef/$(macro).lef)
PNR_LIBS     = $(foreach group,AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
                 OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz, \
                 $(foreach vt,LVT SLVT,$(PNR_PLATFORM)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group)))) \
               $(PNR_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
               $(foreach macro,$(PNR_MACROS),$(PNR_PLATFORM)/lib/NLDM/$(macro).lib)
PNR_FAST_LIBS = $(subst _SS_,_FF_,$(filter-out %fakeram7_256x256.lib %fakeram_256x128.lib \
                  %fakeregfile_64x64.lib %fakeregfile_128x64.lib,$(PNR_LIBS))) \
                $(foreach macro,$(PNR_MACROS),$(PNR_PLATFORM)/lib/NLDM/$(macro).lib)

# ----------------------------------------------------------------------------
# Stage inputs by content
# ----------------------------------------------------------------------------

# A stage reruns when the hash of its inputs changes, not when a file is
# only touched. Each stage also hashes its own section of config.mk.
config_section = $(shell awk '/^# -----/ { getline title; if (title ~ /^# [A-Z]/) section = title; next } \
                              section == "# $(1)"' $(PNR_CONFIG) | sha256sum)

IMPORT_INPUTS    = $(PNR_NETLIST) $(PNR_SDC) flow/write_def.tcl
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/outline.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
                   flow/scan.tcl flow/post_floorplan.tcl flow/post_macro_place.tcl flow/fastroute.tcl
PLACE_INPUTS     = flow/scan.tcl flow/outline.tcl flow/pre_global_place.tcl flow/post_global_place.tcl \
                   flow/post_resize.tcl
CTS_INPUTS       = flow/outline.tcl flow/pre_cts.tcl flow/post_cts.tcl flow/scan.tcl
ROUTE_INPUTS     = flow/fastroute.tcl flow/post_global_route.tcl flow/hold_repair.tcl flow/post_detail_route.tcl \
                   flow/markers.tcl flow/marker_repair.tcl flow/route_eco.tcl flow/limit_eco.tcl flow/vt_eco.tcl
FINISH_INPUTS    = flow/pre_final_report.tcl scripts/gds_pins.py

# The netlist is a prerequisite too, so that a fresh build folder runs
# synthesis before the stamp hashes its output.
$(PNR_DIR)/import.sha256: $(PNR_NETLIST) FORCE
	$(call content_stamp,$(IMPORT_INPUTS),$(call config_section,Design and platform) $(PNR_DONT_USE))

$(PNR_DIR)/floorplan.sha256: FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(call config_section,Floorplan))

$(PNR_DIR)/place.sha256: FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(call config_section,Placement))

$(PNR_DIR)/cts.sha256: FORCE
	$(call content_stamp,$(CTS_INPUTS),$(call config_section,Clock tree))

$(PNR_DIR)/route.sha256: FORCE
	$(call content_stamp,$(ROUTE_INPUTS),$(call config_section,Routing))

$(PNR_DIR)/finish.sha256: FORCE
	$(call content_stamp,$(FINISH_INPUTS),$(call config_section,Finishing))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(PNR_RESULTS)/1_synth.odb: $(PNR_DIR)/import.sha256
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(FLOORPLAN_DEF): $(PNR_DIR)/floorplan.sha256 $(PNR_RESULTS)/1_synth.odb
	$(ORFS) do-floorplan
	STAGE_DB=$(@:.def=.odb) STAGE_DEF=$@ $(PNR_EXE) -no_init -exit flow/write_def.tcl

$(PLACED_DEF): $(PNR_DIR)/place.sha256 $(FLOORPLAN_DEF)
	$(ORFS) do-place
	STAGE_DB=$(@:.def=.odb) STAGE_DEF=$@ $(PNR_EXE) -no_init -exit flow/write_def.tcl

$(CTS_DEF): $(PNR_DIR)/cts.sha256 $(PLACED_DEF)
	$(ORFS) do-cts
	STAGE_DB=$(@:.def=.odb) STAGE_DEF=$@ $(PNR_EXE) -no_init -exit flow/write_def.tcl

$(GRT_DEF): $(PNR_DIR)/route.sha256 $(CTS_DEF)
	$(ORFS) do-5_1_grt
	cp $(@:.def=.odb) $(PNR_RESULTS)/5_1_grt_global.odb
	STAGE_DB=$(@:.def=.odb) STAGE_DEF=$@ $(PNR_EXE) -no_init -exit flow/write_def.tcl

# Setup margin of the repair on the first route's wires, extra hold margin
# at the macros' pins, marker repair rounds and the marker ECO, where the
# level's settings give them
level_setting = $(or $(shell sed -n 's/^export $(1) *= *//p' $(PNR_CONFIG)),$(2))
ROUTE_SETUP_MARGIN      = $(call level_setting,ROUTE_SETUP_MARGIN,)
ROUTE_MACRO_HOLD_MARGIN = $(call level_setting,ROUTE_MACRO_HOLD_MARGIN,0)
MARKER_ROUNDS           = $(call level_setting,MARKER_ROUNDS,2)
ROUTE_MARKER_ECO        = $(call level_setting,ROUTE_MARKER_ECO,0)

# Hold repair on the extracted wires of a first detailed route, with 6 ps
# in hand and a slew margin of 20%, twice the global-route hook's, because
# the second route's wires differ from the first's and a scan input ended
# 0.8% over the slew limit with 10% (run so_r9). It writes
# the stage's input of the second detailed route, which the routing stage
# reads under its one name.
HOLD_REPAIR = REPAIR_SLOW_LIBS="$(PNR_LIBS)" REPAIR_FAST_LIBS="$(PNR_FAST_LIBS)" \
              REPAIR_ROUTED_DB=$(PNR_RESULTS)/5_2_route_first.odb REPAIR_GRT_DB=$(PNR_RESULTS)/5_1_grt.odb \
              REPAIR_SDC=$(PNR_SDC) REPAIR_DONT_USE="$(PNR_DONT_USE)" \
              REPAIR_FIRST_DRC=$(PNR_REPORTS)/5_route_drc_first.rpt \
              REPAIR_RCX_RULES=$(PNR_PLATFORM)/rcx_patterns.rules REPAIR_HOLD_MARGIN=6 REPAIR_SLEW_MARGIN=20 \
              REPAIR_SETUP_MARGIN="$(ROUTE_SETUP_MARGIN)" REPAIR_MACRO_HOLD_MARGIN=$(ROUTE_MACRO_HOLD_MARGIN) \
              REPAIR_FASTROUTE_TCL=flow/fastroute.tcl REPAIR_GLOBAL_ROUTE_ARGS="-congestion_iterations 50" \
              $(PNR_EXE) -no_init -threads $(PNR_THREADS) -exit flow/hold_repair.tcl

# Room around a route's markers and new global routes, for another detailed
# route
MARKER_REPAIR = REPAIR_SLOW_LIBS="$(PNR_LIBS)" REPAIR_ROUTED_DB=$(PNR_RESULTS)/5_2_route.odb \
                REPAIR_GRT_DB=$(PNR_RESULTS)/5_1_grt.odb REPAIR_FASTROUTE_TCL=flow/fastroute.tcl \
                REPAIR_GLOBAL_ROUTE_ARGS="-congestion_iterations 50" \
                $(PNR_EXE) -no_init -threads $(PNR_THREADS) -exit flow/marker_repair.tcl
PNR_LOGS      = $(subst /results/,/logs/,$(PNR_RESULTS))

# ECO on the last route, where markers are left and the level asks for it:
# slew, setup and hold repair with margins, and a new route of only the
# changed nets and those with markers. Each full route of the marker rounds
# moves the clock wires, and the rounds of the derivative went 90, 65, 33
# and 41 markers, near the notch corner and at the AXI R pins.
ROUTE_ECO = ECO_SLOW_LIBS="$(PNR_LIBS)" ECO_FAST_LIBS="$(PNR_FAST_LIBS)" \
            ECO_ROUTED_DB=$(PNR_RESULTS)/5_2_route_marked.odb ECO_OUT_DB=$(PNR_RESULTS)/5_2_route.odb \
            ECO_SDC=$(PNR_SDC) ECO_DONT_USE="$(PNR_DONT_USE)" \
            ECO_DRC=$(PNR_REPORTS)/5_route_drc_marked.rpt ECO_DRC_OUT=$(PNR_REPORTS)/5_route_drc.rpt \
            ECO_RCX_RULES=$(PNR_PLATFORM)/rcx_patterns.rules ECO_SPEF=$(PNR_RESULTS)/5_2_route_eco.spef \
            ECO_FASTROUTE_TCL=flow/fastroute.tcl ECO_GLOBAL_ROUTE_ARGS="-congestion_iterations 50" \
            $(PNR_EXE) -no_init -threads $(PNR_THREADS) -exit flow/route_eco.tcl

# Sizes for the slew and load misses on the last route's wires, with only
# the resized cells' nets routed again. Each variant sizes one step further;
# the first whose route leaves no marker goes on (flow/limit_eco.tcl).
LIMIT_ECO_VARIANTS = 0 1 2 3 4
LIMIT_ECO = ECO_SLOW_LIBS="$(PNR_LIBS)" ECO_FAST_LIBS="$(PNR_FAST_LIBS)" \
            ECO_ROUTED_DB=$(PNR_RESULTS)/5_2_route_pre_limit.odb ECO_OUT_DB=$(PNR_RESULTS)/5_2_route_limit.odb \
            ECO_SDC=$(PNR_SDC) ECO_DRC_OUT=$(PNR_REPORTS)/5_route_drc_limit.rpt \
            ECO_RCX_RULES=$(PNR_PLATFORM)/rcx_patterns.rules ECO_SPEF=$(PNR_RESULTS)/5_2_route_limit.spef \
            ECO_FASTROUTE_TCL=flow/fastroute.tcl ECO_GLOBAL_ROUTE_ARGS="-congestion_iterations 50" \
            $(PNR_EXE) -no_init -threads $(PNR_THREADS) -exit flow/limit_eco.tcl

# Threshold swaps for the last hold and slew misses, with no cell moved and
# no wire changed
VT_ECO = ECO_SLOW_LIBS="$(PNR_LIBS)" ECO_FAST_LIBS="$(PNR_FAST_LIBS)" \
         ECO_ROUTED_DB=$(PNR_RESULTS)/5_2_route_pre_vt.odb ECO_OUT_DB=$(PNR_RESULTS)/5_2_route.odb \
         ECO_SDC=$(PNR_SDC) ECO_RCX_RULES=$(PNR_PLATFORM)/rcx_patterns.rules ECO_SPEF=$(PNR_RESULTS)/5_2_route_vt.spef \
         $(PNR_EXE) -no_init -threads $(PNR_THREADS) -exit flow/vt_eco.tcl

# Detailed routing, hold repair and detailed routing again, then up to two
# rounds of marker repair and detailed routing while the last route leaves
# a marker, the level's route ECO, the sizes for slew and load, the
# threshold swaps, then filler cells. Each route's database is kept whatever it
# left (post_detail_route.tcl), and the flow check judges the last one.
$(ROUTED_DEF): $(GRT_DEF)
	cp $(PNR_RESULTS)/5_1_grt_global.odb $(PNR_RESULTS)/5_1_grt.odb
	rm -f $(PNR_REPORTS)/5_route_drc_round*.rpt $(PNR_LOGS)/5_2_route_round*.log $(PNR_LOGS)/5_2_marker_repair*.log \
	    $(PNR_REPORTS)/5_route_drc_marked.rpt $(PNR_LOGS)/5_2_route_eco.log
	$(ORFS) do-5_2_route KEEP_MARKED_ROUTE=1
	mv $(PNR_RESULTS)/5_2_route.odb $(PNR_RESULTS)/5_2_route_first.odb
	cp $(PNR_LOGS)/5_2_route.log $(PNR_LOGS)/5_2_route_first.log
	cp $(PNR_REPORTS)/5_route_drc.rpt $(PNR_REPORTS)/5_route_drc_first.rpt
	$(HOLD_REPAIR) > $(PNR_LOGS)/5_2_hold_repair.log 2>&1 || { tail -20 $(PNR_LOGS)/5_2_hold_repair.log; exit 1; }
	$(ORFS) do-5_2_route KEEP_MARKED_ROUTE=1
	for round in $$(seq 1 $(MARKER_ROUNDS)); do \
	    grep -q '^violation type' $(PNR_REPORTS)/5_route_drc.rpt || break; \
	    cp $(PNR_REPORTS)/5_route_drc.rpt $(PNR_REPORTS)/5_route_drc_round$$round.rpt; \
	    cp $(PNR_LOGS)/5_2_route.log $(PNR_LOGS)/5_2_route_round$$round.log; \
	    REPAIR_MARKERS=$(PNR_REPORTS)/5_route_drc_round$$round.rpt $(MARKER_REPAIR) \
	        > $(PNR_LOGS)/5_2_marker_repair$$round.log 2>&1 || { tail -20 $(PNR_LOGS)/5_2_marker_repair$$round.log; exit 1; }; \
	    $(ORFS) do-5_2_route KEEP_MARKED_ROUTE=1 || exit 1; \
	done
	if [ $(ROUTE_MARKER_ECO) = 1 ] && grep -q '^violation type' $(PNR_REPORTS)/5_route_drc.rpt; then \
	    cp $(PNR_RESULTS)/5_2_route.odb $(PNR_RESULTS)/5_2_route_marked.odb; \
	    cp $(PNR_REPORTS)/5_route_drc.rpt $(PNR_REPORTS)/5_route_drc_marked.rpt; \
	    $(ROUTE_ECO) > $(PNR_LOGS)/5_2_route_eco.log 2>&1 || { tail -20 $(PNR_LOGS)/5_2_route_eco.log; exit 1; }; \
	fi
	cp $(PNR_RESULTS)/5_2_route.odb $(PNR_RESULTS)/5_2_route_pre_limit.odb
	cp $(PNR_RESULTS)/5_2_route.odb $(PNR_RESULTS)/5_2_route_pre_vt.odb
	rm -f $(PNR_LOGS)/5_2_limit_eco*.log
	for variant in $(LIMIT_ECO_VARIANTS); do \
	    ECO_VARIANT=$$variant $(LIMIT_ECO) > $(PNR_LOGS)/5_2_limit_eco$$variant.log 2>&1 \
	        || { tail -20 $(PNR_LOGS)/5_2_limit_eco$$variant.log; exit 1; }; \
	    grep -q 'nothing to size' $(PNR_LOGS)/5_2_limit_eco$$variant.log && break; \
	    if ! grep -q '^violation type' $(PNR_REPORTS)/5_route_drc_limit.rpt; then \
	        cp $(PNR_RESULTS)/5_2_route_limit.odb $(PNR_RESULTS)/5_2_route_pre_vt.odb; \
	        cp $(PNR_REPORTS)/5_route_drc_limit.rpt $(PNR_REPORTS)/5_route_drc.rpt; \
	        break; \
	    fi; \
	    echo "limit eco  variant $$variant left markers; the routed database goes on unchanged unless a later variant routes clean" \
	        | tee -a $(PNR_LOGS)/5_2_limit_eco$$variant.log; \
	done
	$(VT_ECO) > $(PNR_LOGS)/5_2_vt_eco.log 2>&1 || { tail -20 $(PNR_LOGS)/5_2_vt_eco.log; exit 1; }
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	STAGE_DB=$(@:.def=.odb) STAGE_DEF=$@ STAGE_NETLIST=$(FINAL_NETLIST) \
	    $(PNR_EXE) -no_init -exit flow/write_def.tcl

# The netlist is written with the routed DEF. The check makes make read its
# time again, so that the runs on the netlist follow a new route.
$(FINAL_NETLIST): $(ROUTED_DEF)
	@test -f $@ || { echo "the routing stage wrote no $@"; exit 1; }

# The final report extracts the wires and writes 6_final.def and its netlist
$(FINAL_DEF): $(PNR_DIR)/finish.sha256 $(ROUTED_DEF)
	$(ORFS) do-finish

# The merged GDS carries each pin on its layer's pin datatype alone, and the
# DRC deck reads drawn metal, so the pins are drawn on their metal as well.
$(FINAL_GDS): $(FINAL_DEF)
	$(ORFS) do-gds
	$(KLAYOUT_PYTHON) scripts/gds_pins.py $(PNR_RESULTS)/6_final.gds $@ $(PNR_PLATFORM)/KLayout/asap7.lyt

# Stage targets beside the Makefile's floorplan, place and route
.PHONY: cts grt finish gds
cts: $(CTS_DEF)
grt: $(GRT_DEF)
finish: $(FINAL_DEF)
gds: $(FINAL_GDS)

# ----------------------------------------------------------------------------
# Flow check
# ----------------------------------------------------------------------------

# The routed design's figures, with timing on extracted wires at both
# corners, judged against the targets and signoff/pending. The supply feed
# points of the sign-off configuration must match the bumps of the grid.
ROUTE_CHECKS = $(PNR_REPORTS)/route_checks.rpt
CHECK_FLOW   = $(MAKE) --no-print-directory $(ROUTE_CHECKS) && \
               tclsh scripts/power_sources.tcl $(PNR_RESULTS)/bumps.tsv signoff/$(DESIGN).sources.toml --check && \
               tclsh scripts/check_flow.tcl $(DESIGN) $(ROUTE_CHECKS) $(ROUTE_CHECKS:.rpt=.log) \
               $(PNR_REPORTS)/5_route_drc.rpt signoff/pending

$(ROUTE_CHECKS): $(ROUTED_DEF) scripts/route_checks.tcl $(PNR_SDC)
	CHECK_SLOW_LIBS="$(PNR_LIBS)" CHECK_FAST_LIBS="$(PNR_FAST_LIBS)" CHECK_DB=$(ROUTED_DEF:.def=.odb) \
	    CHECK_SDC=$(PNR_SDC) CHECK_REPORT=$@ CHECK_RCX_RULES=$(PNR_PLATFORM)/rcx_patterns.rules \
	    $(PNR_EXE) -no_init -threads $(PNR_THREADS) -exit scripts/route_checks.tcl > $(@:.rpt=.log) 2>&1 \
	    || { rm -f $@; tail -20 $(@:.rpt=.log); exit 1; }

# ----------------------------------------------------------------------------
# Reports and pictures
# ----------------------------------------------------------------------------

.PHONY: place-report
place-report: $(PLACED_DEF)
	REPORT_DB=$(PLACED_DEF:.def=.odb) REPORT_SDC=$(PNR_RESULTS)/3_place.sdc REPORT_LIBS="$(PNR_LIBS)" \
	    REPORT_DIR=$(PNR_REPORTS) REPORT_NOTCH_REACH=40 $(PNR_EXE) -no_init -threads $(PNR_THREADS) -exit scripts/place_report.tcl \
	    | tee $(PNR_REPORTS)/place_summary.log

runs/$(DESIGN)_place.png: $(PLACED_DEF) scripts/layout_image.tcl
	IMAGE_DEF=$(PLACED_DEF) IMAGE_LEFS="$(PNR_LEFS)" IMAGE_PNG=$(abspath $@) IMAGE_WIDTH=400 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit scripts/layout_image.tcl
	convert $@ -colors 24 -strip $@

runs/$(DESIGN)_route.png: $(ROUTED_DEF) scripts/layout_image.tcl
	IMAGE_DEF=$(ROUTED_DEF) IMAGE_LEFS="$(PNR_LEFS)" IMAGE_PNG=$(abspath $@) IMAGE_WIDTH=400 IMAGE_CLOCK=1 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit scripts/layout_image.tcl
	convert $@ -colors 32 -strip $@

# Port positions by group and edge, for the floorplan document
.PHONY: pin-table
pin-table: $(FINAL_DEF)
	python3 scripts/pin_table.py $(FINAL_DEF)

# Insertion delay and skew of the built tree, and again on the routed wires
.PHONY: clock-report
clock-report: $(ROUTED_DEF)
	REPORT_DB=$(CTS_DEF:.def=.odb) REPORT_SDC=$(PNR_RESULTS)/4_cts.sdc REPORT_LIBS="$(PNR_LIBS)" \
	    REPORT_FILE=$(PNR_REPORTS)/clock_cts.rpt \
	    $(PNR_EXE) -no_init -threads $(PNR_THREADS) -exit scripts/clock_report.tcl > $(PNR_REPORTS)/clock_cts.log
	REPORT_DB=$(ROUTED_DEF:.def=.odb) REPORT_SDC=$(PNR_RESULTS)/5_route.sdc REPORT_LIBS="$(PNR_LIBS)" \
	    REPORT_FILE=$(PNR_REPORTS)/clock_route.rpt REPORT_RCX_RULES=$(PNR_PLATFORM)/rcx_patterns.rules \
	    $(PNR_EXE) -no_init -threads $(PNR_THREADS) -exit scripts/clock_report.tcl > $(PNR_REPORTS)/clock_route.log
	cat $(PNR_REPORTS)/clock_cts.rpt $(PNR_REPORTS)/clock_route.rpt

# Hold cells by the pins that their chains drive, scan-stitch hold by the
# last cell that the two clock paths share, and the functional D pins
# behind hold cells by the start of their worst hold path. Fast corner, on
# the whole sign-off run's parasitics: shift mode for the stitches,
# functional mode for the D pins.
STITCH_SPEF ?= $(SIGNOFF_DIR)/parasitics/FF.spef
STITCH_MODES = shift func

.PHONY: stitch-report
stitch-report: $(FINAL_DEF)
	@test -f $(STITCH_SPEF) || { echo "no parasitics $(STITCH_SPEF): run make signoff first"; exit 1; }
	for mode in $(STITCH_MODES); do \
	    REPORT_DB=$(FINAL_DEF:.def=.odb) REPORT_LIBS="$(PNR_FAST_LIBS)" REPORT_SDC=constraints/$(TOP)_$$mode.sdc \
	        REPORT_SPEF=$(STITCH_SPEF) REPORT_FILE=$(PNR_REPORTS)/stitch_$$mode.rpt REPORT_PATHS=3 \
	        $(PNR_EXE) -no_init -threads $(PNR_THREADS) -exit scripts/stitch_report.tcl \
	        > $(PNR_REPORTS)/stitch_$$mode.log 2>&1 || { tail -5 $(PNR_REPORTS)/stitch_$$mode.log; exit 1; }; \
	done
