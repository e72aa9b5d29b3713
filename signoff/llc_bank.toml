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
# Port budgets, revised once from flat timing
# ----------------------------------------------------------------------------
# Set from the floorplan for the farthest placement (inputs 0.52 ns, write
# and configuration inputs 0.53, return outputs 0.50, event outputs and
# req_ready 0.51, every -min 0), then revised once from the flat run F7:
# each group's outside delay is the latest (earliest) that the top leaves it
# in any of the eight placements, with 10 ps of margin, rounded outward to
# 10 ps (plan, section 12, "Port budgets revised from flat timing"). The
# SDCs carry the same figures. "*" holds the loosest figure of any group,
# since a named entry can only tighten it; rst_n takes it as it stands.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.07, 0.42]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.6, 25]
output_pct = [0, 25]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

# Request inputs: 0.48 ns, and they change no earlier than 0.05 ns
[[timing.port]]
name     = "req_valid"
modes    = ["func"]
input_ns = [0.05, 0.48]

[[timing.port]]
name     = "req_op*"
modes    = ["func"]
input_ns = [0.05, 0.48]

[[timing.port]]
name     = "req_full"
modes    = ["func"]
input_ns = [0.05, 0.48]

[[timing.port]]
name     = "req_set*"
modes    = ["func"]
input_ns = [0.05, 0.48]

[[timing.port]]
name     = "req_tag*"
modes    = ["func"]
input_ns = [0.05, 0.48]

# Write data keeps its budget from the floorplan
[[timing.port]]
name     = "wr_data*"
modes    = ["func"]
input_ns = [0.0, 0.53]

[[timing.port]]
name      = "wr_data*"
modes     = ["shift"]
input_pct = [0, 25]

# Write controls leave the merge register near the spine
[[timing.port]]
name     = "wr_valid"
modes    = ["func"]
input_ns = [0.04, 0.43]

[[timing.port]]
name     = "wr_last"
modes    = ["func"]
input_ns = [0.04, 0.43]

[[timing.port]]
name     = "wr_poison*"
modes    = ["func"]
input_ns = [0.04, 0.43]

[[timing.port]]
name      = "wr_valid"
modes     = ["shift"]
input_pct = [0.4, 25]

[[timing.port]]
name      = "wr_last"
modes     = ["shift"]
input_pct = [0.4, 25]

[[timing.port]]
name      = "wr_poison*"
modes     = ["shift"]
input_pct = [0.4, 25]

[[timing.port]]
name     = "cfg_*"
modes    = ["func"]
input_ns = [0.06, 0.51]

# Scan and test inputs are not timed flat in func, and keep their budget
[[timing.port]]
name     = "scan_*"
modes    = ["func"]
input_ns = [0.0, 0.53]

[[timing.port]]
name     = "test_mode"
modes    = ["func"]
input_ns = [0.0, 0.53]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_pct = [0, 25]

[[timing.port]]
name      = "test_mode"
modes     = ["shift"]
input_pct = [0, 25]

# Outputs: the top's capture registers are clocked after the banks' mean,
# so the return, event and ready outputs must hold past it
[[timing.port]]
name      = "rd_*"
modes     = ["func"]
output_ns = [-0.06, 0.63]

[[timing.port]]
name      = "err_*"
modes     = ["func"]
output_ns = [-0.12, 0.45]

[[timing.port]]
name      = "req_ready"
modes     = ["func"]
output_ns = [-0.08, 0.56]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.51]

[[timing.port]]
name       = "rd_*"
modes      = ["shift"]
output_pct = [-0.6, 25]

[[timing.port]]
name       = "err_*"
modes      = ["shift"]
output_pct = [-1.1, 25]

[[timing.port]]
name       = "req_ready"
modes      = ["shift"]
output_pct = [-0.8, 25]
