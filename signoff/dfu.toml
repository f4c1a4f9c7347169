# ===========================================================================
# dfu.toml : sign-off configuration of the dfu block
# ===========================================================================

include = "signoff/dfu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/netlist/dfu.v"
def   = "build/flow/results/asap7/dfu/base/6_final.def"
gds   = "build/flow/results/asap7/dfu/base/6_final.gds"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Bumps stand on a 50 um checkerboard from a VDD bump at (25, 25) um. Each
# feeds the M9 straps of its own net under its 20 um pad, at three points
# along each strap that lie inside the die.
[power]
sources.VDD = [
    ["M9",  21.7,  17.0], ["M9",  21.7,  25.0], ["M9",  21.7,  33.0],
    ["M9",  31.7,  17.0], ["M9",  31.7,  25.0], ["M9",  31.7,  33.0],
    ["M9", 121.7,  17.0], ["M9", 121.7,  25.0], ["M9", 121.7,  33.0],
    ["M9", 131.7,  17.0], ["M9", 131.7,  25.0], ["M9", 131.7,  33.0],
    ["M9",  71.7,  67.0], ["M9",  71.7,  75.0], ["M9",  71.7,  83.0],
    ["M9",  81.7,  67.0], ["M9",  81.7,  75.0], ["M9",  81.7,  83.0],
    ["M9", 171.7,  67.0], ["M9", 171.7,  75.0], ["M9", 171.7,  83.0],
    ["M9", 181.7,  67.0], ["M9", 181.7,  75.0], ["M9", 181.7,  83.0],
    ["M9",  21.7, 117.0], ["M9",  21.7, 125.0],
    ["M9",  31.7, 117.0], ["M9",  31.7, 125.0],
    ["M9", 121.7, 117.0], ["M9", 121.7, 125.0],
    ["M9", 131.7, 117.0], ["M9", 131.7, 125.0],
]
sources.VSS = [
    ["M9",  66.7,  17.0], ["M9",  66.7,  25.0], ["M9",  66.7,  33.0],
    ["M9",  76.7,  17.0], ["M9",  76.7,  25.0], ["M9",  76.7,  33.0],
    ["M9", 166.7,  17.0], ["M9", 166.7,  25.0], ["M9", 166.7,  33.0],
    ["M9", 176.7,  17.0], ["M9", 176.7,  25.0], ["M9", 176.7,  33.0],
    ["M9",  16.7,  67.0], ["M9",  16.7,  75.0], ["M9",  16.7,  83.0],
    ["M9",  26.7,  67.0], ["M9",  26.7,  75.0], ["M9",  26.7,  83.0],
    ["M9", 116.7,  67.0], ["M9", 116.7,  75.0], ["M9", 116.7,  83.0],
    ["M9", 126.7,  67.0], ["M9", 126.7,  75.0], ["M9", 126.7,  83.0],
    ["M9",  66.7, 117.0], ["M9",  66.7, 125.0],
    ["M9",  76.7, 117.0], ["M9",  76.7, 125.0],
    ["M9", 166.7, 117.0], ["M9", 166.7, 125.0],
    ["M9", 176.7, 117.0], ["M9", 176.7, 125.0],
]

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
