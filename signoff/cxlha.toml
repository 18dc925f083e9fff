# -----------------------------------------------------------------------------
# cxlha.toml : sign-off configuration of the cxlha level
# -----------------------------------------------------------------------------

include  = ["signoff/cxlha.limits.toml", "signoff/cxlha_bumps.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/synth/cxlha.v"
odb   = "build/pnr/6_final.odb"
gds   = "build/pnr/6_final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["flow/sdc/cxlha_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/cxlha_shift.sdc"]

# ---------------------------------------------------------------- memories

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched by placement after synthesis"

# ---------------------------------------------------------------- coverage

[[coverage.exclude]]
module = "cxlha_reset_sync"
text   = ["test_mode ? rst_n_pin : stable"]
reason = "the pin bypass is taken only in scan test; functional runs hold test_mode at 0, as [[inserted]] does"
