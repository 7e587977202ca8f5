# ============================================================================
# vba_slice_eco.toml : sign-off of functional ECO 1 at the slice
# ============================================================================
# The patched RTL changes an assertion that synthesis does not read, so the
# ECO's layout is release 1.1's slice, held by the frozen table below.
include = "signoff/vba_slice.limits.toml"
design  = "build/eco/designs/vba_slice_eco.json"
patience = 3

[files]
synth = "build/eco/vba_slice/synth/vba_slice.v"
def   = "build/eco/vba_slice/final/vba_slice.def"
gds   = "build/eco/vba_slice/final/vba_slice.gds"

[frozen]
start  = "build/vba_slice/final/vba_slice.def"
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
sdc  = ["constraints/vba_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vba_slice.shift.sdc"]

# Port budgets of the slice, as release 1.1
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.040, 0.2223]
output_ns = [0.040, 0.2223]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.040, 0.5587]
output_ns = [0.040, 0.4727]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.040, 3.0]
output_ns = [0.040, 3.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 36.0

# Memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"
