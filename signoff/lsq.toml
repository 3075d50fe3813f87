# ============================================================================
# lsq.toml
# Sign-off configuration of the lsq block
# ============================================================================
include = "signoff/lsq.limits.toml"
design = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lsq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsq_shift.sdc"]

# ----------------------------------------------------------------------------
# Store data macro
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en_i = 0, test_mode_i = 0 }
ports  = ["scan_in_i*", "scan_out_o*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
