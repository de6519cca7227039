# ============================================================================
# amrum_ppf6.toml  Sign-off configuration of the six-bank amrum_ppf6
# ============================================================================

include = ["signoff/amrum_ppf6.limits.toml", "signoff/amrum_ppf6.sources.toml"]
design  = "designs/amrum_ppf6.json"

# About 140,000 placed cells, half as many again as the released block
patience = 4

# reg_clk is core_clk divided by two outside the block, so the two keep
# a fixed phase and are timed together by the constraints.
related_clocks = [["core_clk", "reg_clk"]]

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/amrum_ppf6/syn/amrum_ppf.v"
def   = "build/amrum_ppf6/pnr/results/asap7/amrum_ppf/base/6_final.def"
gds   = "build/amrum_ppf6/pnr/results/asap7/amrum_ppf/base/amrum_ppf.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/amrum_ppf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/amrum_ppf_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and cell models
# ----------------------------------------------------------------------------

# The kit ships the views. The behavioural models are the project's own,
# with the LEF's pins and no OR on write.
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# The integrated clock gate has no model that its Liberty gives.
[sim]
models = ["tb/cells/ICGx2_ASAP7_75t_L.v"]

# ----------------------------------------------------------------------------
# Scan and crossings
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*", "scan_en"]
stage  = "layout"
reason = "the scan flops are swapped in and the 16 chains stitched after placement, so the RTL and the synthesized netlist have no scan path; both are compared in functional mode"

# ----------------------------------------------------------------------------
# Fixed and unread port bits
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_arsize", "axi_arburst"]
reason = "every read is an incrementing burst of 32-byte beats, so size and burst type are tied"

[[allow]]
what   = "unread_input"
names  = ["axi_rresp[0]"]
reason = "the block issues no exclusive reads, so a response is judged by its error bit 1 alone"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in every clock domain that it resets"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "warm_end_ns"

# The drop analysis takes each macro's power from its timing view at the
# workload's activity. The specification's figure at the measured access
# rate is larger only for the data SRAMs (2.78 to 2.84 mW against 1.90 to
# 2.03 mW, run so_r3), so their difference is added to each of them.
macro_mw.fakeram7_256x256 = 0.9
