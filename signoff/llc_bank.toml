# ----------------------------------------------------------------------------
# llc_bank.toml  Sign-off configuration of the bank partition
# ----------------------------------------------------------------------------
include = "signoff/llc_bank.limits.toml"
design  = "designs/llc_bank.json"

# A trial layout is judged with -D layout=FOLDER
[vars]
layout = "build/llc_bank"

[files]
synth = "build/llc_bank/1_synth.v"
odb   = "$layout/6_final.odb"
gds   = "$layout/6_final.gds"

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
# Scan, stitched after global placement
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flops to scan flops after the floorplan and stitches the chains after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the bank port set carries test_mode like every level's scan interface, but the bank holds no reset synchronizer or test bypass, so nothing inside reads it"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/llc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/llc_bank_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, set from the floorplan for the farthest placement
# ----------------------------------------------------------------------------
# Time outside the bank: clock-to-output at the top's register, about 780 um
# of repeated spine wire, the last repeater and 40 ps of skew between levels.
# The same pin order serves R0 and MY placements. The issue register and the
# return register sit at the spine base; the merge, control and error
# registers in the south band, a little farther.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.52]
output_ns = [0.0, 0.50]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 25]
output_pct = [0, 25]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

[[timing.port]]
name     = "wr_*"
modes    = ["func"]
input_ns = [0.0, 0.53]

[[timing.port]]
name     = "cfg_*"
modes    = ["func"]
input_ns = [0.0, 0.53]

[[timing.port]]
name      = "err_*"
modes     = ["func"]
output_ns = [0.0, 0.51]

[[timing.port]]
name      = "req_ready"
modes     = ["func"]
output_ns = [0.0, 0.51]
