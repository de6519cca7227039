# ============================================================================
# spef.tcl  Parasitics of the routed design for the power runs
# ============================================================================

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
extract_parasitics -ext_model_file $::env(POWER_RCX_RULES)
write_spef $::env(POWER_SPEF)
