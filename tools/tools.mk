# ============================================================================
# tools.mk  Tool commands, synthesis and equivalence rules
# ============================================================================

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

# Other files name the steps, not the tools: SYN, PNR, SIM and EQUIV.
GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck
SYN     ?= $(GATESYN)
PNR     ?= $(LAYPNR)
SIM     ?= $(POPPY)
EQUIV   ?= $(EQCHECK)

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
export PLATFORM_DIR

# Kit views at the slow corner, every threshold that the layout may use
KIT_LIBS := $(foreach vt,LVT SLVT RVT, \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64,$(LIB_DIR)/$(macro).lib)

TOOL_VERSIONS := $(shell $(GATESYN) --version; $(EQCHECK) --version)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYN_LOG := $(SYN_DIR)/synth.log

$(SYN_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl,$(TOOL_VERSIONS) $(RTL_DEFINES))

$(SYN_NETLIST): $(SYN_DIR)/inputs.sha256
	$(GATESYN) tools/synth.tcl $(SYN_DIR) $(BUILD_THREADS) $(SDC_FUNC) flat $(RTL_DEFINES) -- $(RTL_FILES) > $(SYN_LOG) 2>&1 \
	    || { tail -20 $(SYN_LOG); exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYN_LOG)

# Cell count by unit, from a run that keeps the units' hierarchy
$(SYN_UNITS_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl,$(TOOL_VERSIONS) $(RTL_DEFINES))

$(SYN_UNITS_DIR)/cells.txt: $(SYN_UNITS_DIR)/inputs.sha256
	$(GATESYN) tools/synth.tcl $(SYN_UNITS_DIR) $(BUILD_THREADS) $(SDC_FUNC) units $(RTL_DEFINES) -- $(RTL_FILES) \
	    > $(SYN_UNITS_DIR)/synth.log 2>&1 || { tail -20 $(SYN_UNITS_DIR)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# A run named NAME proves $(EQUIV_NETLIST_NAME) against the RTL. eqcheck
# refuses a path through a link and inputs in its working folder, so it runs
# in the real build folder with its inputs one folder below.
.PRECIOUS: $(BUILD)/equiv/%/inputs.sha256

$(BUILD)/equiv/%/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(EQUIV_NETLIST_$*) $(SYN_NETLIST) tools/equiv_job.tcl,$(TOOL_VERSIONS) $(RTL_DEFINES))

$(BUILD)/equiv/%/pass: $(BUILD)/equiv/%/inputs.sha256 $(SYN_NETLIST)
	@test -n "$(EQUIV_NETLIST_$*)" || { echo "equivalence run $* has no netlist"; exit 1; }
	rm -f $@
	$(eval work := $(realpath $(BUILD))/equiv/$*)
	rm -rf $(work)/in && mkdir -p $(work)/in
	$(GATESYN) ref --top $(TOP) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --lib ,$(KIT_LIBS) $(MACRO_LIBS)) \
	    --remove-port scan_out \
	    --ignore-assertions -o $(work)/in/reference.v --findings $(work)/in/reference.findings \
	    $(RTL_FILES) > $(work)/reference.log 2>&1 || { tail -20 $(work)/reference.log; exit 1; }
	tclsh tools/equiv_job.tcl $(work) $(EQUIV_NETLIST_$*) $(SYN_DIR)/hints $(KIT_LIBS) $(MACRO_LIBS)
	cd $(work) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep 'Verdict' $(work)/run.log
	touch $@

# ----------------------------------------------------------------------------
# Equivalence with release 1.2
# ----------------------------------------------------------------------------

# The power changes after release 1.2 keep every register's next state, so
# a netlist of the current RTL is proved against the RTL of release 1.2,
# with the hints of a synthesis of release 1.2, whose register names the
# changes keep. Two of the changes are turned off in that netlist's RTL:
# the data SRAMs' write data held at zero without a write, which differ at
# the macro's pins, and the covered flags' gate enable, which leaves out
# lookups of covered sets, keeps every next state, but left the proof
# undecided (exit 2). The status repairs after them change the next state
# of the registers that idle, STATUS and the tile queue's ready feed, so
# they are turned off as well: the head's busy term for triangles committed
# to the window, the flush count in STATUS.DIR_INIT, the BIST request's
# early hold of tile_ready and the evicted-in-use table's reservation term.
EQUIV_RELEASE := 3da2859

.PHONY: equiv-release
equiv-release: $(BUILD)/equiv/release/pass

$(BUILD)/equiv/release/pass: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/equiv_job.tcl
	rm -f $@
	mkdir -p $(dir $@)
	set -e; work=$$(cd $(dir $@) && pwd -P); \
	rm -rf $$work/old $$work/new $$work/run; mkdir -p $$work/old $$work/new/rtl $$work/run/in; \
	git archive $(EQUIV_RELEASE) rtl | tar -x -C $$work/old; \
	cp $(RTL_FILES) $$work/new/rtl/; \
	sed -i -e 's/(POWER_GATES ? covered_change : covered_write)/(covered_write)/' \
	    -e 's/\.WRITE_DATA_GATE (POWER_GATES)/.WRITE_DATA_GATE (1'"'"'b0)/' $$work/new/rtl/ppf_dir_slice.sv; \
	grep -q 'enable *(covered_write)' $$work/new/rtl/ppf_dir_slice.sv; \
	grep -q 'WRITE_DATA_GATE (1'"'"'b0)' $$work/new/rtl/ppf_dir_slice.sv; \
	sed -i -e 's/assign busy = (read_pos != commit_pos) | /assign busy = /' $$work/new/rtl/ppf_head.sv; \
	grep -q 'assign busy = read_returning' $$work/new/rtl/ppf_head.sv; \
	sed -i -e 's/assign status_dir_init = dir_init_running | tq_flush_pending;/assign status_dir_init = dir_init_running;/' \
	    $$work/new/rtl/amrum_ppf.sv; \
	grep -q 'assign status_dir_init = dir_init_running;' $$work/new/rtl/amrum_ppf.sv; \
	sed -i -e 's/(bist_busy | bist_starting)/(bist_busy)/' $$work/new/rtl/amrum_ppf.sv; \
	test "$$(grep -c 'bist_busy | bist_starting' $$work/new/rtl/amrum_ppf.sv)" = 0; \
	sed -i -e 's/assign busy = (|entry_valid) | ~(&reservation_valid);/assign busy = |entry_valid;/' \
	    $$work/new/rtl/ppf_evict_table.sv; \
	grep -q 'assign busy = |entry_valid;' $$work/new/rtl/ppf_evict_table.sv; \
	for side in old new; do \
	    (cd $$work/$$side && $(GATESYN) $(CURDIR)/tools/synth.tcl syn $(BUILD_THREADS) $(CURDIR)/$(SDC_FUNC) flat \
	        $(RTL_DEFINES) -- $(RTL_FILES) > synth.log 2>&1) || { tail -20 $$work/$$side/synth.log; exit 1; }; \
	done; \
	(cd $$work/old && $(GATESYN) ref --top $(TOP) $(addprefix -D ,$(RTL_DEFINES)) \
	    $(addprefix --lib ,$(KIT_LIBS) $(MACRO_LIBS)) --remove-port scan_out --ignore-assertions \
	    -o $$work/run/in/reference.v --findings $$work/run/in/reference.findings \
	    $(RTL_FILES) > $$work/reference.log 2>&1) || { tail -20 $$work/reference.log; exit 1; }; \
	tclsh tools/equiv_job.tcl $$work/run $$work/new/syn/$(TOP).v $$work/old/syn/hints $(KIT_LIBS) $(MACRO_LIBS); \
	(cd $$work/run && $(EQCHECK) --config job.yaml > run.log 2>&1) || { tail -20 $$work/run/run.log; exit 1; }; \
	grep 'Verdict' $$work/run/run.log
	touch $@

# ----------------------------------------------------------------------------
# Installed commands
# ----------------------------------------------------------------------------

.PHONY: check-tools
check-tools:
	@for tool in $(SYN) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
