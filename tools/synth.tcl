# ============================================================================
# synth.tcl  gatesyn script for amrum_ppf
# ============================================================================

# gatesyn tools/synth.tcl OUT THREADS SDC flat|units [NAME=VALUE...] -- RTL...
# The NAME=VALUE words are the design description's defines.
set split [lsearch -exact $argv --]
lassign [lrange $argv 0 [expr {$split - 1}]] out_dir threads sdc_file hierarchy
set defines [lrange $argv 4 [expr {$split - 1}]]
set rtl_files [lrange $argv [expr {$split + 1}] end]
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the units (ps, fF), so the macros come last. LVT is
# read ahead of SLVT. The RVT buffers are read only for the ports' driving
# cell and are never mapped.
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have no scan twin, and no scan flop has an
# asynchronous reset, so only the DFFHQN family is left for registers.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
    *_ASAP7_75t_R
}
unset_dont_use ICGx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_thread_count $threads

# Registers stay as written, so that the equivalence checks can pair them
# by name until the outline is frozen.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The list reorder ring and the fill buffers are register arrays by design,
# above the default limit of 4,096 bits.
set_memory_limit 65536

set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 4 -max_bits 256

# The units run keeps each unit's hierarchy, only to count its cells.
if {$hierarchy eq "units"} {
    set_keep_hierarchy -ports ppf_*
}

set define_args {}
foreach define $defines {
    lappend define_args -define $define
}
read_rtl -top amrum_ppf -ignore_assertions {*}$define_args $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages

report_results                 > $out_dir/results.txt
report_estimate -path_count 4  > $out_dir/estimate.txt
report_checks -path_count 20   > $out_dir/paths.txt
report_cell_usage              > $out_dir/cells.txt
report_check_types -violators  > $out_dir/checks.txt
report_self_check              > $out_dir/self_check.txt

write_netlist $out_dir/amrum_ppf.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv
