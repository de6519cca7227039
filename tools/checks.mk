# ============================================================================
# checks.mk  Simulator and timer runs of the project's own checks
# ============================================================================

# Needs tools/tools.mk, tools/sim.mk and flow/flow.mk ahead of it.
CHECKS_DIR     := $(BUILD)/checks
CHECKS_SCRIPTS := scripts/checks
CHECKS_PYTHON  ?= python3 -B
CHECKS_THREADS ?= 2
CHECKS_NETLIST ?= $(FINAL_NETLIST)
CHECKS_DB      ?= $(ROUTED_DEF:.def=.odb)
CHECKS_LOGS    ?= $(subst /results/,/logs/,$(PNR_RESULTS))
CHECKS_CLOCKS  ?= $(PNR_REPORTS)/clock_route.rpt
CHECKS_BUILD   ?= $(SIGNOFF_DIR)
CHECKS_SIGNOFF ?= $(SIGNOFF_DIR)
CHECKS_FIGURES  = $(CHECKS_DIR)/figures

CHECKS := check-slvt check-scan check-enables check-power check-head check-clocks check-xprop

.PHONY: checks $(CHECKS)
.PRECIOUS: $(CHECKS_DIR)/runs/%.log $(CHECKS_DIR)/power/%.log $(CHECKS_DIR)/power/%.saif \
           $(CHECKS_DIR)/power/%.rpt

# ----------------------------------------------------------------------------
# Gate-level runs
# ----------------------------------------------------------------------------

# Kit cell models as tools/sim.mk prepares them for the X check, then the
# project's macro and clock-gate models, with no delays.
CHECKS_SIM = $(POPPY) sim -nospecify $(SIM_DEFINES) --seed 1 --threads $(CHECKS_THREADS) --timescale 1ns/1ps \
             $(TB_DIR)/cells/primitives.v $(TB_DIR)/cells/*.asap7sc7p5t_*.v $(TB_MODELS)
CHECKS_HARNESS = $(CHECKS_DIR)/harness/check_harness.sv

$(CHECKS_HARNESS): $(CHECKS_SCRIPTS)/harness.py
	@mkdir -p $(dir $@)
	$(CHECKS_PYTHON) $< $@

# Whole bench runs with the macro monitors
$(CHECKS_DIR)/runs/%.log: $(CHECKS_NETLIST) $(CHECKS_HARNESS) $(TB_FILES) $(TB_MODELS) $(TB_DATA) \
                          $(TB_DIR)/cells/stamp
	@mkdir -p $(dir $@)
	$(CHECKS_SIM) $(CHECKS_NETLIST) $(TB_FILES) $(CHECKS_HARNESS) --top $(TB_TOP) --top check_stop \
	    +test=$* +period_ns=$(TB_PERIOD) > $@.run 2>&1 || { mv $@.run $@.failed; tail -5 $@.failed; exit 1; }
	mv $@.run $@

# The same run again, stopped at the end of its power window, with activity
# written from the window's start
$(CHECKS_DIR)/power/%.log: $(CHECKS_DIR)/runs/%.log $(CHECKS_SCRIPTS)/check_power.py
	@mkdir -p $(dir $@)
	window=$$($(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/check_power.py window --log $< --run $*) \
	    || { echo "$$window"; exit 1; }; \
	set -- $$window; \
	$(CHECKS_SIM) $(CHECKS_NETLIST) $(TB_FILES) $(CHECKS_HARNESS) --top $(TB_TOP) --top check_stop \
	    +test=$* +period_ns=$(TB_PERIOD) +check_from_ps=$$1 +check_stop_ps=$$2 \
	    --activity $(@:.log=.act) --activity-scope $(TB_TOP).dut --activity-from $$1 > $@.run 2>&1 \
	    || { mv $@.run $@.failed; tail -5 $@.failed; exit 1; }; \
	mv $@.run $@

$(CHECKS_DIR)/power/%.saif: $(CHECKS_DIR)/power/%.log $(CHECKS_SCRIPTS)/saif_pins.py
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/saif_pins.py --saif $(<:.log=.act) --netlist $(CHECKS_NETLIST) \
	    --scope $(TB_TOP)/dut --out $@.run && mv $@.run $@

# ----------------------------------------------------------------------------
# Power at the typical corner
# ----------------------------------------------------------------------------

CHECKS_MACRO_LIBS = $(filter %/fakeram7_256x256.lib %/fakeram_256x128.lib %/fakeregfile_64x64.lib \
                      %/fakeregfile_128x64.lib,$(PNR_LIBS))
CHECKS_TT_LIBS    = $(subst _SS_,_TT_,$(filter-out $(CHECKS_MACRO_LIBS),$(PNR_LIBS))) $(CHECKS_MACRO_LIBS)
CHECKS_SPEF       = $(CHECKS_DIR)/power/$(TOP).spef

$(CHECKS_SPEF): $(CHECKS_NETLIST) $(CHECKS_SCRIPTS)/spef.tcl
	@mkdir -p $(dir $@)
	@test -f $(CHECKS_DB) || { echo "no routed database $(CHECKS_DB)"; exit 1; }
	POWER_LIBS="$(CHECKS_TT_LIBS)" POWER_DB=$(CHECKS_DB) POWER_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    POWER_SPEF=$@.run $(PNR) -no_init -threads $(CHECKS_THREADS) -exit $(CHECKS_SCRIPTS)/spef.tcl \
	    > $(@:.spef=_spef.log) 2>&1 || { tail -5 $(@:.spef=_spef.log); exit 1; }
	mv $@.run $@

$(CHECKS_DIR)/power/%.rpt: $(CHECKS_DIR)/power/%.saif $(CHECKS_SPEF) $(CHECKS_SCRIPTS)/power.tcl $(SDC_FUNC)
	POWER_LIBS="$(CHECKS_TT_LIBS)" POWER_DB=$(CHECKS_DB) POWER_SDC=$(SDC_FUNC) POWER_SPEF=$(CHECKS_SPEF) \
	    POWER_SCOPE=$(TB_TOP)/dut POWER_SAIF=$< POWER_REPORT=$@.run \
	    $(PNR) -no_init -threads $(CHECKS_THREADS) -exit $(CHECKS_SCRIPTS)/power.tcl \
	    > $(@:.rpt=_power.log) 2>&1 || { tail -5 $(@:.rpt=_power.log); exit 1; }
	mv $@.run $@

# Cell power by clock domain and class, quarter load against full load. It
# judges nothing and runs outside the checks (make power-split).
CHECKS_SPLIT = $(CHECKS_DIR)/power/split.txt

$(CHECKS_SPLIT): $(foreach run,workload quarter,$(CHECKS_DIR)/power/$(run).saif) $(CHECKS_SPEF) \
                 $(CHECKS_SCRIPTS)/power_split.tcl $(CHECKS_SCRIPTS)/power_split.py $(SDC_FUNC)
	POWER_LIBS="$(CHECKS_TT_LIBS)" POWER_DB=$(CHECKS_DB) POWER_SDC=$(SDC_FUNC) POWER_SPEF=$(CHECKS_SPEF) \
	    POWER_SCOPE=$(TB_TOP)/dut POWER_SAIF_DIR=$(CHECKS_DIR)/power POWER_RUNS="quarter workload" \
	    POWER_SPLIT=$(@:.txt=.tsv) POWER_STITCH=$(@:.txt=_stitch.tsv) $(PNR) -no_init -threads $(CHECKS_THREADS) -exit $(CHECKS_SCRIPTS)/power_split.tcl \
	    > $(@:.txt=.log) 2>&1 || { tail -5 $(@:.txt=.log); exit 1; }
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/power_split.py $(@:.txt=.tsv) --stitch $(@:.txt=_stitch.tsv) \
	    --runs quarter workload --out $@

.PHONY: power-split
power-split: $(CHECKS_SPLIT)
	cat $<

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

$(CHECKS_DIR)/scan/expect.json: $(CHECKS_NETLIST) $(CHECKS_SCRIPTS)/check_scan.py
	@mkdir -p $(dir $@)
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/check_scan.py bench --netlist $(CHECKS_NETLIST) --logs $(CHECKS_LOGS) \
	    --out $(dir $@)

$(CHECKS_DIR)/scan/shift.log: $(CHECKS_DIR)/scan/expect.json $(TB_DIR)/cells/stamp
	$(CHECKS_SIM) $(CHECKS_NETLIST) $(dir $@)check_scan_tb.sv --top check_scan_tb > $@.run 2>&1 \
	    || { mv $@.run $@.failed; tail -5 $@.failed; exit 1; }
	mv $@.run $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Each check removes its figure first, so that a check which cannot run
# leaves none behind.
check-slvt:
	@mkdir -p $(CHECKS_FIGURES) && rm -f $(CHECKS_FIGURES)/$@.txt
	set -o pipefail; $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/check_slvt.py \
	    $(if $(wildcard $(CHECKS_NETLIST)),$(CHECKS_NETLIST),$(PLACED_DEF)) \
	    --figures $(CHECKS_FIGURES)/$@.txt | tee $(CHECKS_DIR)/$@.txt

check-scan: $(CHECKS_DIR)/scan/shift.log
	@mkdir -p $(CHECKS_FIGURES) && rm -f $(CHECKS_FIGURES)/$@.txt
	set -o pipefail; $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/check_scan.py judge --expect $(CHECKS_DIR)/scan/expect.json \
	    --log $< --figures $(CHECKS_FIGURES)/$@.txt | tee $(CHECKS_DIR)/$@.txt

check-enables: $(foreach run,workload quarter idle,$(CHECKS_DIR)/runs/$(run).log) $(CHECKS_DIR)/power/idle.log
	@mkdir -p $(CHECKS_FIGURES) && rm -f $(CHECKS_FIGURES)/$@.txt
	set -o pipefail; $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/check_enables.py judge --netlist $(CHECKS_NETLIST) \
	    --runs $(CHECKS_DIR)/runs --idle-window $(CHECKS_DIR)/power/idle.log \
	    --figures $(CHECKS_FIGURES)/$@.txt | tee $(CHECKS_DIR)/$@.txt

check-power: $(foreach run,workload quarter idle,$(CHECKS_DIR)/power/$(run).rpt)
	@mkdir -p $(CHECKS_FIGURES) && rm -f $(CHECKS_FIGURES)/$@.txt
	set -o pipefail; $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/check_power.py judge --netlist $(CHECKS_NETLIST) \
	    --runs $(CHECKS_DIR)/runs --power $(CHECKS_DIR)/power --macro-toml $(CHECKS_DIR)/macro_mw.toml \
	    --signoff-power $(CHECKS_SIGNOFF)/power/instances.tsv --config signoff/$(DESIGN).toml \
	    --figures $(CHECKS_FIGURES)/$@.txt | tee $(CHECKS_DIR)/$@.txt

check-head:
	@mkdir -p $(CHECKS_FIGURES) && rm -f $(CHECKS_FIGURES)/$@.txt
	set -o pipefail; $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/check_head.py --build $(CHECKS_BUILD) \
	    --sources $(RTL_FILES) $(TB_FILES) $(TB_MODELS) --figures $(CHECKS_FIGURES)/$@.txt | tee $(CHECKS_DIR)/$@.txt

# Four-state run of the routed netlist from an all-X start
check-xprop: $(CHECKS_NETLIST)
	@mkdir -p $(CHECKS_FIGURES) && rm -f $(CHECKS_FIGURES)/$@.txt
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck-netlist XCHECK_NETLIST=$(CHECKS_NETLIST); then \
	    verdict=PASS; else verdict=FAIL; fi; \
	detail="$$(grep -h '^NOTE .* unknown control output' $(TB_DIR)/xcheck_netlist.log | tail -1 | sed 's/^NOTE //')"; \
	echo "check_xprop $$verdict four-state run of $(notdir $(CHECKS_NETLIST)): $${detail:-no summary line}" \
	    > $(CHECKS_FIGURES)/$@.txt; \
	echo "check-xprop  $$verdict  $${detail:-no summary line}" | tee $(CHECKS_DIR)/$@.txt; \
	[ $$verdict = PASS ]

# The layout's clock report is made again when it predates the routed database.
check-clocks: $(CHECKS_NETLIST)
	@mkdir -p $(CHECKS_FIGURES) && rm -f $(CHECKS_FIGURES)/$@.txt
	@if [ ! -f $(CHECKS_CLOCKS) ] || [ $(CHECKS_CLOCKS) -ot $(CHECKS_DB) ]; then \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-report; fi
	set -o pipefail; $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/check_clocks.py --report $(CHECKS_CLOCKS) \
	    --database $(CHECKS_DB) --netlist $(CHECKS_NETLIST) --figures $(CHECKS_FIGURES)/$@.txt \
	    | tee $(CHECKS_DIR)/$@.txt

# Every check runs even when an earlier one fails. The misses become rows
# for signoff/pending.
checks:
	@mkdir -p $(CHECKS_DIR); failed=; \
	for check in $(CHECKS); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/pending_rows.py --figures $(CHECKS_FIGURES) \
	    --out $(CHECKS_DIR)/pending_rows.txt $(CHECKS); \
	[ -z "$$failed" ] || echo "failed:$$failed"; \
	[ -z "$$failed" ]
