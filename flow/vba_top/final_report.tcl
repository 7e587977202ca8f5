# ==============================================================================
# final_report.tcl : M8 and M9 resistance for the final report
# ==============================================================================
# The platform gives M8 and M9 no resistance, and the flow's drop analysis
# stops on the top's straps there (PSM-0021). The values follow the
# extraction rules, in the units of the platform's own set_layer_rc lines.

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
