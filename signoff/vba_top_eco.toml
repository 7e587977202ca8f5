# ============================================================================
# vba_top_eco.toml : sign-off of functional ECO 1 at the top
# ============================================================================
# The routed netlist of release 1.1 is proved equal to the patched RTL, so the
# ECO's layout is release 1.1's top, held by the frozen table below.
include = ["signoff/vba_top.limits.toml", "signoff/vba_top.power.toml"]
design  = "build/eco/designs/vba_top_eco.json"
patience = 4

[files]
synth = "build/eco/vba_top/synth/vba_top.v"
def   = "build/eco/vba_top/final/vba_top.def"
gds   = "build/eco/vba_top/final/vba_top.gds"

[frozen]
start  = "build/vba_top/final/vba_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "netlist", "logic", "base_layers"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the routed netlist of release 1.1 is proved equal to the patched RTL, so no cell or wire changes"

# Size of the change
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/vba_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vba_top.shift.sdc"]

# Memories and the slice of the slice's ECO
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name   = "vba_slice"
lef    = "build/vba_slice/abstract/vba_slice.lef"
gds    = "build/eco/vba_slice/final/vba_slice.gds"
lib    = { slow = "build/vba_slice/abstract/vba_slice_slow.lib", fast = "build/vba_slice/abstract/vba_slice_fast.lib", typical = "build/vba_slice/abstract/vba_slice_typical.lib" }
report = "build/signoff/vba_slice_eco/report.json"

# Reset pin
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous at the pin and passes the two-stage synchronizer before any other logic"

# Scan
[[inserted]]
hold   = { scan_en = 0, "u_slice_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement; the stitch also drives the slices' scan inputs, which the RTL ties low and which reach only scan multiplexers that scan_en = 0 deselects inside the slice"
