# ============================================================================
# views.tcl  Hand-off views of the routed block
# ============================================================================

# One session writes one view. A timing model needs a session of its own
# for each corner, because with several corners loaded every model gets the
# slow corner's clock-to-output delays.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set view $::env(VIEW_FILE)

switch $::env(VIEW_KIND) {
    lef {
        write_abstract_lef $view
    }
    model {
        read_spef $::env(VIEW_SPEF)
        set ::clock_tree_built 1
        set ::SIGNOFF_MODE func
        set ::VIEW_TIMING_MODEL 1
        source $::env(VIEW_SDC)
        write_timing_model -library_name [file rootname [file tail $view]] -cell_name amrum_ppf $view
    }
    sdc {
        set ::clock_tree_built 1
        set ::SIGNOFF_MODE $::env(VIEW_MODE)
        source $::env(VIEW_SDC)
        write_sdc -no_timestamp $view
    }
    default {
        error "views: unknown view kind $::env(VIEW_KIND)"
    }
}

if {![file exists $view] || [file size $view] == 0} {
    error "views: nothing written to $view"
}
