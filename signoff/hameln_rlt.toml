# ============================================================================
# hameln_rlt.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/hameln_rlt.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/hameln_rlt/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/hameln_rlt/base/6_final.odb"
gds   = "build/flow/results/asap7/hameln_rlt/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by placement; scan_out is tied low in the RTL until then"
