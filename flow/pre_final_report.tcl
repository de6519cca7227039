# ============================================================================
# pre_final_report.tcl  Resistance of the supply mesh layers
# ============================================================================

# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on such a layer. The values are those of the kit's
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
