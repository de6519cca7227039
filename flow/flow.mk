# ============================================================================
# flow.mk  Floorplan and placement rules
# ============================================================================

# PNR names the place-and-route binary in tools/tools.mk. It takes
# OpenROAD's commands, so the stock flow runs on it. Pictures and the
# floorplan check run in OpenROAD itself.
OPENROAD    ?= openroad
PNR_DIR     ?= $(BUILD)/pnr
PNR_NETLIST ?= $(SYN_NETLIST)
PNR_SDC     ?= $(SDC_FUNC)
PNR_THREADS ?= $(THREADS)
PNR_CONFIG  ?= flow/config.mk
PNR_RESULTS  = $(PNR_DIR)/results/asap7/amrum_ppf/base
PNR_REPORTS  = $(PNR_DIR)/reports/asap7/amrum_ppf/base
PNR_EXE      = $(or $(PNR),$(error tools/tools.mk sets no PNR))

FLOORPLAN_DEF   = $(PNR_RESULTS)/2_floorplan.def
PLACED_DEF      = $(PNR_RESULTS)/3_place.def
CHECK_FLOORPLAN = CHECK_DEF=$(PLACED_DEF) CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
                  CHECK_LEFS='$(PNR_LEFS)' CHECK_CONFIG=$(PNR_CONFIG) \
                  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The platform file sets its own list, so this one goes on the command line.
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* \
               DFFASRHQN* DHL* DLL* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) \
       WORK_HOME=$(abspath $(PNR_DIR)) \
       OPENROAD_EXE=$(shell command -v $(PNR_EXE)) \
       NUM_CORES=$(PNR_THREADS) \
       DONT_USE_CELLS="$(PNR_DONT_USE)"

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

# ----------------------------------------------------------------------------
# Stage inputs by content
# ----------------------------------------------------------------------------

# A stage reruns when the hash of its inputs changes, not when a file is
# only touched. Each stage also hashes its own section of config.mk.
config_section = $(shell awk '/^# -----/ { getline title; if (title ~ /^# [A-Z]/) section = title; next } \
                              section == "# $(1)"' $(PNR_CONFIG) | sha256sum)

IMPORT_INPUTS    = $(PNR_NETLIST) $(PNR_SDC) flow/write_def.tcl
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/outline.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
                   flow/scan.tcl flow/post_floorplan.tcl flow/post_macro_place.tcl
PLACE_INPUTS     = flow/scan.tcl flow/outline.tcl flow/pre_global_place.tcl flow/post_global_place.tcl \
                   flow/post_resize.tcl

$(PNR_DIR)/import.sha256: FORCE
	$(call content_stamp,$(IMPORT_INPUTS),$(call config_section,Design and platform) $(PNR_DONT_USE))

$(PNR_DIR)/floorplan.sha256: FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(call config_section,Floorplan))

$(PNR_DIR)/place.sha256: FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(call config_section,Placement))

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

# ----------------------------------------------------------------------------
# Reports and pictures
# ----------------------------------------------------------------------------

.PHONY: place-report
place-report: $(PLACED_DEF)
	REPORT_DB=$(PLACED_DEF:.def=.odb) REPORT_SDC=$(PNR_RESULTS)/3_place.sdc REPORT_LIBS="$(PNR_LIBS)" \
	    REPORT_DIR=$(PNR_REPORTS) $(PNR_EXE) -no_init -threads $(PNR_THREADS) -exit scripts/place_report.tcl \
	    | tee $(PNR_REPORTS)/place_summary.log

runs/amrum_ppf_place.png: $(PLACED_DEF) scripts/layout_image.tcl
	IMAGE_DEF=$(PLACED_DEF) IMAGE_LEFS="$(PNR_LEFS)" IMAGE_PNG=$(abspath $@) IMAGE_WIDTH=400 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit scripts/layout_image.tcl
	convert $@ -colors 24 -strip $@
