# ----------------------------------------------------------------------------
# llc_bank.toml  Sign-off configuration of the bank partition
# ----------------------------------------------------------------------------
include = "signoff/llc_bank.limits.toml"
design  = "designs/llc_bank.json"

[files]
synth = "build/llc_bank/1_synth.v"
odb   = "build/llc_bank/6_final.odb"
gds   = "build/llc_bank/6_final.gds"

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
sdc  = ["constraints/llc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/llc_bank_shift.sdc"]
