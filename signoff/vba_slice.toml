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

# Port budgets of the slice, from the longest of its four placements
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.040, 0.2223]
output_ns = [0.040, 0.2223]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.040, 0.4847]
output_ns = [0.040, 0.3987]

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

# Release 1.4 targets
[[goal]]                            # the 1.50 GHz speed grade
figure = "period_ns"
max    = 0.6667

[[goal]]                            # power on the slice's own bench workload
figure = "power_mw"
max    = 90.0
