# ===========================================================================
# dfu.toml : sign-off configuration of the dfu block
# ===========================================================================

include = "signoff/dfu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/dfu/base/1_synth.v"
def   = "build/flow/results/asap7/dfu/base/6_final.def"
gds   = "build/flow/results/asap7/dfu/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dfu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dfu.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/dfu.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ---------------------------------------------------------------------------
# Size
# ---------------------------------------------------------------------------

# The locked planned size is twice the requirements' estimate, so the
# estimate of about 50,000 placed instances is held here at 1.5 times.
[[goal]]
figure = "logic_cells"
max    = 75000
