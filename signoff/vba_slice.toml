# ============================================================================
# vba_slice.toml : sign-off configuration of the slice partition
# ============================================================================
include = "signoff/vba_slice.limits.toml"
design  = "designs/vba_slice.json"
patience = 3

[files]
synth = "build/vba_slice/synth/vba_slice.v"
def   = "build/vba_slice/final/vba_slice.def"
gds   = "build/vba_slice/final/vba_slice.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/vba_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vba_slice.shift.sdc"]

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
