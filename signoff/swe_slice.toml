# -----------------------------------------------------------------------------
# swe_slice.toml : sign-off of the hardened slice
# -----------------------------------------------------------------------------

include = "signoff/swe_slice.limits.toml"
design  = "designs/swe_slice.json"

[files]
synth = "build/flow/swe_slice/results/1_synth.v"
odb   = "build/flow/swe_slice/final.odb"
gds   = "build/flow/swe_slice/final.gds"

# Macros with the project's own models
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/swe_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/swe_slice_shift.sdc"]
