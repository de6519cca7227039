# ============================================================================
# sim.mk  Simulator rules for the testbench and the X check
# ============================================================================

VERILATOR ?= verilator
POPPY     ?= poppy

TB_DIR      := $(BUILD)/tb
TB_TOP      := amrum_ppf_tb
TB_FILES    := tb/ppf_tb_resets.sv tb/ppf_tb_tiles.sv tb/ppf_tb_l2.sv \
               tb/ppf_tb_raster.sv tb/ppf_tb_scoreboard.sv tb/ppf_tb_csr.sv tb/amrum_ppf_tb.sv

# The macro models report their clock edges to the bench's package, so the
# package is read ahead of them in every run that uses them.
TB_MODELS   := tb/ppf_tb_pkg.sv \
               tb/macros/fakeram7_256x256.sv tb/macros/fakeram_256x128.sv \
               tb/macros/fakeregfile_64x64.sv tb/macros/fakeregfile_128x64.sv \
               tb/cells/ICGx2_ASAP7_75t_L.v
TB_DATA     := $(wildcard tests/cases/*.mem)
TB_TESTS    := workload quarter peak idle,bist_offer evict axi core_reset reg_reset bist lookahead frames csr,dir_init,lone
TB_PERIOD   := 0.952
TB_THREADS  ?= 2

# The level's defines, for the RTL and the bench alike
SIM_DEFINES := $(addprefix -D,$(RTL_DEFINES) $(TB_DEFINES))

# The bist run ends with a pass on faulty macro models
TB_BIST_ARGS := +macro_fault_ns=20000 +macro_fault_bit=93

# One or more runs: make sim TEST="peak csr"
TEST ?= $(TB_TESTS)

.PHONY: sim sim-build sim-4state xcheck xcheck-netlist

# ----------------------------------------------------------------------------
# Two-state runs, built as sign-off builds the bench
# ----------------------------------------------------------------------------

$(TB_DIR)/verilator/sim: $(TB_MODELS) $(RTL_FILES) $(TB_FILES)
	@mkdir -p $(TB_DIR)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(TB_TOP) $(SIM_DEFINES) \
	    -j $(TB_THREADS) -Mdir $(TB_DIR)/verilator -o sim $^ > $(TB_DIR)/verilator/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(TB_DIR)/verilator/build.log; exit 1; }

sim-build: $(TB_DIR)/verilator/sim

# A run passes only when its last line is BENCH PASS
sim: $(TB_DIR)/verilator/sim $(TB_DATA)
	@failed=0; \
	for test in $(TEST); do \
	    start=$$(date +%s.%N); \
	    extra=""; [ $$test = bist ] && extra="$(TB_BIST_ARGS)"; \
	    $(TB_DIR)/verilator/sim +test=$$test $$extra +period_ns=$(TB_PERIOD) > $(TB_DIR)/$$test.log 2>&1; \
	    last=$$(grep -v '^- ' $(TB_DIR)/$$test.log | tail -1); \
	    printf '%-11s %6.1f s  %s\n' $$test $$(echo "$$(date +%s.%N) - $$start" | bc) "$$last"; \
	    [ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Four-state runs of the same bench
# ----------------------------------------------------------------------------

sim-4state: $(TB_MODELS) $(RTL_FILES) $(TB_FILES) $(TB_DATA)
	@mkdir -p $(TB_DIR)/poppy
	@failed=0; \
	for test in $(TEST); do \
	    start=$$(date +%s.%N); \
	    extra=""; [ $$test = bist ] && extra="$(TB_BIST_ARGS)"; \
	    $(POPPY) sim $(SIM_DEFINES) $(TB_MODELS) $(RTL_FILES) $(TB_FILES) --top $(TB_TOP) --seed 1 \
	        +test=$$test $$extra +period_ns=$(TB_PERIOD) > $(TB_DIR)/poppy/$$test.log 2>&1; \
	    status=$$?; \
	    last=$$(tail -1 $(TB_DIR)/poppy/$$test.log); \
	    printf '%-11s %6.1f s  %s\n' $$test $$(echo "$$(date +%s.%N) - $$start" | bc) "$$last"; \
	    [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# X check: no control output unknown after reset, from an all-X start
# ----------------------------------------------------------------------------

XCHECK_RTL ?= $(RTL_FILES)

xcheck: $(TB_MODELS) $(XCHECK_RTL) tb/xcheck_tb.sv
	@mkdir -p $(TB_DIR)
	$(POPPY) sim $(SIM_DEFINES) $(TB_MODELS) $(XCHECK_RTL) tb/xcheck_tb.sv --top xcheck_tb --seed 1 \
	    +period_ns=$(TB_PERIOD) > $(TB_DIR)/xcheck.log 2>&1; \
	    status=$$?; tail -3 $(TB_DIR)/xcheck.log; \
	    [ $$status -eq 0 ] && [ "$$(tail -1 $(TB_DIR)/xcheck.log)" = "XCHECK PASS" ]

# The kit ships cell models for one threshold only. The others differ in the
# name suffix alone, so renamed copies go into the build folder. The
# primitives that several model files repeat are kept once, in a file that
# is read first.
XCHECK_NETLIST ?= $(FINAL_NETLIST)
KIT_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

$(TB_DIR)/cells/stamp: $(KIT_CELL_MODELS)
	@rm -rf $(TB_DIR)/cells && mkdir -p $(TB_DIR)/cells
	awk '/^primitive/ { keep = !seen[$$2]++ } /^primitive/, /^endprimitive/ { if (keep) print }' \
	    $(KIT_CELL_MODELS) > $(TB_DIR)/cells/primitives.v
	for model in $(KIT_CELL_MODELS); do \
	    name=$$(basename $$model); \
	    for suffix in R L SL; do \
	        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$suffix/g" $$model \
	            > $(TB_DIR)/cells/$$suffix.$$name; \
	    done; \
	done
	touch $@

# The project's clock-gate model comes after the kit's copies, so it stands.
xcheck-netlist: $(TB_DIR)/cells/stamp $(TB_MODELS) tb/xcheck_tb.sv
	@test -n "$(XCHECK_NETLIST)" || { echo "xcheck-netlist: no netlist given (XCHECK_NETLIST)"; exit 1; }
	$(POPPY) sim -nospecify $(SIM_DEFINES) $(TB_DIR)/cells/primitives.v $(TB_DIR)/cells/*.asap7sc7p5t_*.v $(TB_MODELS) \
	    $(XCHECK_NETLIST) tb/xcheck_tb.sv \
	    --top xcheck_tb --seed 1 +period_ns=$(TB_PERIOD) > $(TB_DIR)/xcheck_netlist.log 2>&1; \
	    status=$$?; tail -3 $(TB_DIR)/xcheck_netlist.log; \
	    [ $$status -eq 0 ] && [ "$$(tail -1 $(TB_DIR)/xcheck_netlist.log)" = "XCHECK PASS" ]
