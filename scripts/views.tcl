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
    outline {
        source [file join [file dirname [info script]] .. flow outline.tcl]
        lassign [outline_corners] width height notch_x notch_y
        set block [ord::get_db_block]

        # Pins alone. Some nets and cells are kept from repair, which would
        # stop their removal.
        foreach net [$block getNets] {
            $net setDoNotTouch 0
        }
        foreach inst [$block getInsts] {
            $inst setDoNotTouch 0
        }
        foreach inst [$block getInsts] {
            odb::dbInst_destroy $inst
        }
        foreach net [$block getNets] {
            if {[llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
                continue
            }
            foreach swire [$net getSWires] {
                odb::dbSWire_destroy $swire
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        foreach row [$block getRows] {
            odb::dbRow_destroy $row
        }

        # Blockages over the notch, on every routing layer, in place of the
        # flow's strips along its edges
        foreach obstruction [$block getObstructions] {
            odb::dbObstruction_destroy $obstruction
        }
        foreach blockage [$block getBlockages] {
            odb::dbBlockage_destroy $blockage
        }
        set dbu [$block getDbUnitsPerMicron]
        set notch [lmap value [list $notch_x $notch_y $width $height] {expr {round($value * $dbu)}}]
        odb::dbBlockage_create $block {*}$notch
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] eq "ROUTING"} {
                odb::dbObstruction_create $block $layer {*}$notch
            }
        }
        write_def $view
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
