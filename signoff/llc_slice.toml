# ----------------------------------------------------------------------------
# llc_slice.toml  Sign-off configuration of the slice top
# ----------------------------------------------------------------------------
include = ["signoff/llc_slice.limits.toml", "flow/llc_slice/bumps.toml"]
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

# The bank partition, hardened once and placed eight times
[[macro]]
name = "llc_bank"
lef  = "build/llc_bank/views/llc_bank.lef"
gds  = "build/llc_bank/6_final.gds"
lib  = { slow = "build/llc_bank/views/llc_bank_SS.lib", typical = "build/llc_bank/views/llc_bank_TT.lib", fast = "build/llc_bank/views/llc_bank_FF.lib" }

# ----------------------------------------------------------------------------
# Scan, stitched after global placement
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flops to scan flops after the floorplan and stitches the chains after global placement"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/llc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/llc_slice_shift.sdc"]
