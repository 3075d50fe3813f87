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

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_ni", "apb_rst_ni"]
modes  = ["func"]
reason = "each reset pin is released through the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.inject_request_q", "u_csr.inject_seen_q", "u_csr.snapshot_request_q", "u_csr.snapshot_ack_q"]
reason = "request and acknowledge toggles of the error injection and register snapshot handshakes"

# Synthesis names the internal core reset register after one of its loads
[[crossing]]
scheme = "synchroniser"
from   = ["g_fwd[0].u_fwd.rst_ni"]
reason = "the internal core reset reaches the APB domain through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.inject_q", "u_csr.select_q", "u_csr.holding_q"]
reason = "held stable from before the request toggle until after the acknowledge, and taken only when the synchronized toggle arrives"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata_i[2]", "apb_pwdata_i[3]", "apb_pwdata_i[4]", "apb_pwdata_i[5]", "apb_pwdata_i[6]",
          "apb_pwdata_i[7]", "apb_pwdata_i[8]", "apb_pwdata_i[9]", "apb_pwdata_i[10]", "apb_pwdata_i[11]",
          "apb_pwdata_i[12]", "apb_pwdata_i[13]", "apb_pwdata_i[14]", "apb_pwdata_i[15]", "apb_pwdata_i[16]",
          "apb_pwdata_i[17]", "apb_pwdata_i[18]", "apb_pwdata_i[19]", "apb_pwdata_i[20]", "apb_pwdata_i[21]",
          "apb_pwdata_i[22]", "apb_pwdata_i[23]", "apb_pwdata_i[24]", "apb_pwdata_i[25]", "apb_pwdata_i[26]",
          "apb_pwdata_i[27]", "apb_pwdata_i[28]", "apb_pwdata_i[29]", "apb_pwdata_i[30]", "apb_pwdata_i[31]"]
reason = "INJECT, the only writable register, holds bits 1:0 of a write; the other bits are ignored"
