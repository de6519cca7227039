# ============================================================================
# Makefile  Build, check and sign-off targets of amrum_ppf
# ============================================================================

SHELL   := /bin/bash
TOP     := amrum_ppf

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# The released three-bank block and the six-bank derivative share the RTL,
# constraints and flow scripts. Each level has its own design description,
# layout settings, sign-off configuration and build folder.
LEVELS := amrum_ppf amrum_ppf6
LEVEL  ?= amrum_ppf
DESIGN := $(LEVEL)

ifeq ($(LEVEL),amrum_ppf)
BUILD       := build
DESIGN_JSON := design.json
PNR_CONFIG  := flow/config.mk
SIGNOFF_JOBS := 12
else ifeq ($(LEVEL),amrum_ppf6)
BUILD       := build/amrum_ppf6
DESIGN_JSON := designs/amrum_ppf6.json
PNR_CONFIG  := flow/amrum_ppf6.mk
# A whole run at six banks fitted in memory with four jobs (run so6_d2)
SIGNOFF_JOBS := 6
else
$(error LEVEL is one of $(LEVELS))
endif

# The netlist and the layout are built at a fixed thread count, that of
# the release runs, because the router's result depends on it: at other
# counts the same netlist can leave a routing marker. THREADS sets only the
# jobs of the sign-off command and of CI's checks, by default the level's.
BUILD_THREADS := 12
THREADS       ?= $(SIGNOFF_JOBS)

RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_DEFINES := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
                 print(" ".join(f"{k}={v}" for k, v in (d.get("defines") or {}).items()))')
TB_DEFINES  := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
                 print(" ".join(f"{k}={v}" for k, v in (d["bench"].get("defines") or {}).items()))')
SDC_FUNC    := constraints/$(TOP)_func.sdc
SDC_SHIFT   := constraints/$(TOP)_shift.sdc

# The sign-off command writes each level's whole run to build/signoff/LEVEL.
SIGNOFF_ARGS ?=
SIGNOFF      := signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_ARGS)
SIGNOFF_DIR  := build/signoff/$(DESIGN)

SYN_DIR       := $(BUILD)/syn
SYN_NETLIST   := $(SYN_DIR)/$(TOP).v
SYN_UNITS_DIR := $(SYN_DIR)/units

# Checks that CI runs on the sources
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

.DELETE_ON_ERROR:
.PHONY: all synth synth-units floorplan place route early bench check-floorplan \
        flow-check equiv equiv-flow signoff FORCE
FORCE:

all: synth

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stage's stamp holds the hashes of its inputs and settings, and is
# rewritten only when they change. A stage depends on its stamp alone, so a
# fresh checkout with the same content reuses the stages in build/.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

include tools/tools.mk
include $(wildcard tools/sim.mk flow/flow.mk model/model.mk)
include $(wildcard tools/checks.mk)

synth: $(SYN_NETLIST)

synth-units: $(SYN_UNITS_DIR)/cells.txt

floorplan: $(FLOORPLAN_DEF)
	@test -n "$(FLOORPLAN_DEF)" || { echo "flow/flow.mk sets no FLOORPLAN_DEF"; exit 1; }

place: $(PLACED_DEF)
	@test -n "$(PLACED_DEF)" || { echo "flow/flow.mk sets no PLACED_DEF"; exit 1; }

route: $(ROUTED_DEF)
	@test -n "$(ROUTED_DEF)" || { echo "flow/flow.mk sets no ROUTED_DEF"; exit 1; }

# The flow reaches detailed routing, or stops at placement while its later
# stages are not written.
FLOW_LAST_STAGE := $(if $(ROUTED_DEF),route,place)
FLOW_LAST_DEF   := $(or $(ROUTED_DEF),$(PLACED_DEF))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) --only $(BENCH_CHECKS) --out $(BUILD)/signoff_bench

early: $(PLACED_DEF)
	@test -n "$(PLACED_DEF)" || { echo "flow/flow.mk sets no PLACED_DEF"; exit 1; }
	$(SIGNOFF) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

check-floorplan: $(PLACED_DEF)
	@test -n "$(CHECK_FLOORPLAN)" || { echo "flow/flow.mk sets no CHECK_FLOORPLAN"; exit 1; }
	$(CHECK_FLOORPLAN)

flow-check: $(FLOW_LAST_DEF)
	@test -n "$(CHECK_FLOW)" || { echo "flow/flow.mk sets no CHECK_FLOW"; exit 1; }
	$(CHECK_FLOW)

EQUIV_NETLIST_synth := $(SYN_NETLIST)
EQUIV_NETLIST_flow   = $(FINAL_NETLIST)

equiv: $(BUILD)/equiv/synth/pass

equiv-flow: $(BUILD)/equiv/flow/pass
	@test -n "$(FINAL_NETLIST)" || { echo "flow/flow.mk sets no FINAL_NETLIST"; exit 1; }

# ----------------------------------------------------------------------------
# CI and sign-off
# ----------------------------------------------------------------------------

# CI runs, at each level, the bench on the sources, the flow as far as it
# goes, the flow's own judgement of its reports, the constraints and
# floorplan checks on the placed design, and equivalence on the flow's last
# netlist. Every step runs even when an earlier one fails.
CI_STEPS = bench $(FLOW_LAST_STAGE) flow-check early check-floorplan equiv-flow

.PHONY: ci ci-level signoff-level
ci:
	@failed=; \
	for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory ci-level LEVEL=$$level || failed="$$failed $$level"; \
	done; \
	[ -z "$$failed" ] || echo "failed levels:$$failed"; \
	[ -z "$$failed" ]

ci-level:
	@passed=0; failed=; \
	for step in $(CI_STEPS); do \
	    echo "=== $(LEVEL) $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	[ -z "$$failed" ] || echo "$(LEVEL) failed:$$failed"; \
	echo "$(LEVEL): $$passed passed, $$(echo $$failed | wc -w) failed"; \
	[ -z "$$failed" ]

# A whole sign-off run of each level, after the flow has rebuilt every stage
# to GDS. The project's own checks, the hand-off views and their timing
# check follow, whatever the command's verdict, and any one failing fails
# the target. SIGNOFF_ARGS adds options of the command, such as --record.
signoff:
	@failed=; \
	for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory signoff-level LEVEL=$$level || failed="$$failed $$level"; \
	done; \
	[ -z "$$failed" ] || echo "failed levels:$$failed"; \
	[ -z "$$failed" ]

signoff-level: $(SYN_NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(SIGNOFF_EXTRAS)
	@test -n "$(FINAL_DEF)" -a -n "$(FINAL_GDS)" || { echo "flow/flow.mk sets no FINAL_DEF or FINAL_GDS"; exit 1; }
	status=0; $(SIGNOFF) || status=1; $(MAKE) --no-print-directory checks || status=1; \
	    $(MAKE) --no-print-directory views || status=1; $(MAKE) --no-print-directory views-check || status=1; \
	    exit $$status

# Short excerpt of a whole run's timing reports for its record, as
# runs/RUN_timing.rst: the worst functional setup path at SS, the worst hold
# path at FF in each mode, and the worst scan-stitch hold path
SIGNOFF_TIMING = $(SIGNOFF_DIR)/timing
.PHONY: timing-excerpt
timing-excerpt: stitch-report
	@test -n "$(RUN)" || { echo "name the run: make timing-excerpt RUN=name"; exit 1; }
	python3 scripts/timing_excerpt.py $(RUN) runs/$(RUN)_timing.rst \
	    "Worst setup path, functional mode at SS=$(SIGNOFF_TIMING)/func/SS/setup.rpt@ns" \
	    "Worst hold path, functional mode at FF=$(SIGNOFF_TIMING)/func/FF/hold.rpt@ns" \
	    "Worst hold path, shift mode at FF=$(SIGNOFF_TIMING)/shift/FF/hold.rpt@ns" \
	    "Worst scan-stitch hold path, shift mode at FF=$(PNR_REPORTS)/stitch_shift.rpt@ps"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Timing models at each corner, constraints by mode, the routed layout and
# netlist, the power reports of the project's runs and the drop map of the
# sign-off run. The drop map needs the sign-off run's voltage lists.
VIEWS_DIR        = $(BUILD)/views
VIEW_DB          = $(FINAL_DEF:.def=.odb)
VIEW_SPEF        = $(PNR_RESULTS)/6_final.spef
VIEW_NETLIST     = $(PNR_RESULTS)/6_final.v
VIEW_LIBS_slow    = $(PNR_LIBS)
VIEW_LIBS_fast    = $(PNR_FAST_LIBS)
VIEW_LIBS_typical = $(subst _SS_,_TT_,$(PNR_LIBS))
VIEW_SUPPLY_V    = 0.70
VIEW_IR_DIR      = $(SIGNOFF_DIR)/ir
VIEW_RUN         = $(PNR_EXE) -no_init -exit scripts/views.tcl

VIEWS = $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef _outline.def .v .spef _func.sdc _shift.sdc \
          $(foreach corner,slow fast typical,_$(corner).lib) \
          $(foreach run,workload quarter idle,_$(run)_power.rpt) _ir.png _ir.txt)

.PHONY: views
views: $(VIEWS)

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).v: $(FINAL_DEF)
	@mkdir -p $(dir $@)
	cp $(VIEW_NETLIST) $@

$(VIEWS_DIR)/$(DESIGN).spef: $(FINAL_DEF)
	@mkdir -p $(dir $@)
	cp $(VIEW_SPEF) $@

$(VIEWS_DIR)/$(DESIGN).lef: $(FINAL_DEF) scripts/views.tcl
	@mkdir -p $(dir $@)
	VIEW_KIND=lef VIEW_LIBS="$(VIEW_LIBS_slow)" VIEW_DB=$(VIEW_DB) VIEW_FILE=$@ \
	    $(VIEW_RUN) > $(@:.lef=_lef.log) 2>&1 || { tail -5 $(@:.lef=_lef.log); exit 1; }

# The outline view carries the L that the abstract cannot, with the pins and
# blockages over the notch. It is read back in a fresh session and held to
# the frozen outline of the layout settings.
VIEW_OUTLINE_BOX   = $(shell sed -n 's/^export OUTLINE_BOX *= *//p' $(PNR_CONFIG))
VIEW_OUTLINE_NOTCH = $(shell sed -n 's/^export OUTLINE_NOTCH *= *//p' $(PNR_CONFIG))

$(VIEWS_DIR)/$(DESIGN)_outline.def: $(FINAL_DEF) scripts/views.tcl scripts/outline_check.tcl flow/outline.tcl \
                                    $(PNR_CONFIG)
	@mkdir -p $(dir $@)
	VIEW_KIND=outline VIEW_LIBS="$(VIEW_LIBS_slow)" VIEW_DB=$(VIEW_DB) VIEW_FILE=$@ \
	    $(VIEW_RUN) > $(@:.def=_def.log) 2>&1 || { tail -5 $(@:.def=_def.log); exit 1; }
	OUTLINE_LEFS="$(PNR_LEFS)" OUTLINE_DEF=$@ OUTLINE_BOX="$(VIEW_OUTLINE_BOX)" OUTLINE_NOTCH="$(VIEW_OUTLINE_NOTCH)" \
	    OUTLINE_PINS=$$(grep -m 1 '^PINS ' $(FINAL_DEF) | cut -d ' ' -f 2) \
	    $(PNR_EXE) -no_init -exit scripts/outline_check.tcl > $(@:.def=_check.log) 2>&1 \
	    || { tail -5 $(@:.def=_check.log); exit 1; }
	@tail -1 $(@:.def=_check.log)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(FINAL_DEF) scripts/views.tcl $(SDC_FUNC)
	@mkdir -p $(dir $@)
	@test -n "$(VIEW_LIBS_$*)" || { echo "no corner $*"; exit 1; }
	VIEW_KIND=model VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(SDC_FUNC) \
	    VIEW_FILE=$@ $(VIEW_RUN) > $(@:.lib=_lib.log) 2>&1 || { tail -5 $(@:.lib=_lib.log); exit 1; }

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(FINAL_DEF) scripts/views.tcl constraints/$(TOP)_%.sdc
	@mkdir -p $(dir $@)
	VIEW_KIND=sdc VIEW_MODE=$* VIEW_LIBS="$(VIEW_LIBS_slow)" VIEW_DB=$(VIEW_DB) VIEW_SDC=constraints/$(TOP)_$*.sdc \
	    VIEW_FILE=$@ $(VIEW_RUN) > $(@:.sdc=_sdc.log) 2>&1 || { tail -5 $(@:.sdc=_sdc.log); exit 1; }

$(VIEWS_DIR)/$(DESIGN)_%_power.rpt: $(CHECKS_DIR)/power/%.rpt
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN)_ir.png $(VIEWS_DIR)/$(DESIGN)_ir.txt &: scripts/ir_map.py $(wildcard $(VIEW_IR_DIR)/*.voltage.csv)
	@mkdir -p $(VIEWS_DIR)
	@test -f $(VIEW_IR_DIR)/VDD.voltage.csv -a -f $(VIEW_IR_DIR)/VSS.voltage.csv \
	    || { echo "no voltage lists in $(VIEW_IR_DIR): the drop map needs a whole sign-off run"; exit 1; }
	python3 scripts/ir_map.py --vdd $(VIEW_IR_DIR)/VDD.voltage.csv --vss $(VIEW_IR_DIR)/VSS.voltage.csv \
	    --supply $(VIEW_SUPPLY_V) --limit-pct 3 --load 1.25 \
	    --ppm $(VIEWS_DIR)/$(DESIGN)_ir.ppm --summary $(VIEWS_DIR)/$(DESIGN)_ir.txt
	convert $(VIEWS_DIR)/$(DESIGN)_ir.ppm $(VIEWS_DIR)/$(DESIGN)_ir.png
	rm $(VIEWS_DIR)/$(DESIGN)_ir.ppm

# The drop map in runs/, with fewer colours
runs/$(DESIGN)_ir.png: $(VIEWS_DIR)/$(DESIGN)_ir.png
	convert $< -colors 32 -strip $@

# ----------------------------------------------------------------------------
# Check of the timing models
# ----------------------------------------------------------------------------

# Each corner's model, in a top that holds one instance of the block, is
# timed under the block's functional constraints and compared port by port
# with flat timing of the routed netlist and SPEF, which keeps the clock
# reconvergence pessimism as the top must. Every corner and side runs in a
# session of its own. A model may read at most 25 ps more slack than flat
# timing, which the top would spend, and at most 25 ps less: it has one
# insertion delay for every register (integration notes, section 7.3).
VIEWS_CHECK_DIR       = $(BUILD)/views_check
VIEWS_CHECK_CORNERS   = slow fast typical
VIEWS_CHECK_TOLERANCE = 25
VIEWS_CHECK_PESSIMISM = 25
VIEWS_CHECK_RUN       = $(PNR_EXE) -no_init -exit scripts/views_check.tcl
VIEWS_CHECK_SLACKS    = $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_CHECK_DIR)/flat_$(corner).tsv \
                          $(VIEWS_CHECK_DIR)/model_$(corner).tsv)

.PHONY: views-check
views-check: $(VIEWS_CHECK_SLACKS) scripts/views_check.py
	set -o pipefail; python3 scripts/views_check.py compare --dir $(VIEWS_CHECK_DIR) \
	    --corners $(VIEWS_CHECK_CORNERS) --tolerance $(VIEWS_CHECK_TOLERANCE) --pessimism $(VIEWS_CHECK_PESSIMISM) \
	    | tee $(VIEWS_CHECK_DIR)/report.txt

$(VIEWS_CHECK_DIR)/top.v: $(VIEWS_DIR)/$(DESIGN).v scripts/views_check.py
	@mkdir -p $(dir $@)
	python3 scripts/views_check.py top --netlist $< --module $(TOP) --out $@

$(VIEWS_CHECK_DIR)/flat_%.tsv: $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef scripts/views_check.tcl $(SDC_FUNC)
	@mkdir -p $(dir $@)
	@test -n "$(VIEW_LIBS_$*)" || { echo "no corner $*"; exit 1; }
	CHECK_SIDE=flat CHECK_LIBS="$(VIEW_LIBS_$*)" CHECK_NETLIST=$(VIEWS_DIR)/$(DESIGN).v CHECK_TOP=$(TOP) \
	    CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN).spef CHECK_SDC=$(SDC_FUNC) CHECK_OUT=$@.run \
	    $(VIEWS_CHECK_RUN) > $(@:.tsv=.log) 2>&1 || { rm -f $@.run; tail -5 $(@:.tsv=.log); exit 1; }
	mv $@.run $@

$(VIEWS_CHECK_DIR)/model_%.tsv: $(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_CHECK_DIR)/top.v scripts/views_check.tcl $(SDC_FUNC)
	@mkdir -p $(dir $@)
	CHECK_SIDE=model CHECK_LIBS=$< CHECK_NETLIST=$(VIEWS_CHECK_DIR)/top.v CHECK_TOP=$(TOP)_top \
	    CHECK_SDC=$(SDC_FUNC) CHECK_OUT=$@.run \
	    $(VIEWS_CHECK_RUN) > $(@:.tsv=.log) 2>&1 || { rm -f $@.run; tail -5 $(@:.tsv=.log); exit 1; }
	mv $@.run $@
