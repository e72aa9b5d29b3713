# ----------------------------------------------------------------------------
# llc_slice.toml  Sign-off configuration of the slice top
# ----------------------------------------------------------------------------
include = "signoff/llc_slice.limits.toml"
design  = "designs/llc_slice.json"

[files]
synth = "build/llc_slice/1_synth.v"
odb   = "build/llc_slice/6_final.odb"
gds   = "build/llc_slice/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The kit ships only an empty stub of the tag SRAM
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/llc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/llc_slice_shift.sdc"]
