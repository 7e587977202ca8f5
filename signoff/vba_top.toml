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
