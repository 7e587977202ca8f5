# ============================================================================
# vba_top.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/vba_top.limits.toml", "signoff/vba_top.power.toml"]
design  = "designs/vba_top.json"
patience = 4

[files]
synth = "build/vba_top/synth/vba_top.v"
def   = "build/vba_top/final/vba_top.def"
gds   = "build/vba_top/final/vba_top.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/vba_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vba_top.shift.sdc"]

# Memories and the hardened slice
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "vba_slice"
lef  = "build/vba_slice/abstract/vba_slice.lef"
gds  = "build/vba_slice/final/vba_slice.gds"
lib  = { slow = "build/vba_slice/abstract/vba_slice_slow.lib", fast = "build/vba_slice/abstract/vba_slice_fast.lib", typical = "build/vba_slice/abstract/vba_slice_typical.lib" }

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

# ECO 2: metal only on release 1.5's routed top. The spare cells it joins
# were in release 1.5's base layers, so no cell is added, moved, resized or
# removed, and no clock net changes.
[frozen]
start  = "build/vba_top/eco2_start/vba_top.def"
keep   = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "ECO 2 is made in metal and vias alone on spare cells of release 1.5"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]                            # reported only
figure = "nets_rerouted"

# Release 1.4 targets
[[goal]]                            # the 1.50 GHz speed grade
figure = "period_ns"
max    = 0.6667

[[goal]]                            # power of both levels on the top's bench workload
figure = "power_mw"
max    = 400.0

[[goal]]                            # static drop of the worse rail, below the top's 2.0% share
figure = "ir_drop_pct"
max    = 1.70
