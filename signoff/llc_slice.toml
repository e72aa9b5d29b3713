# ----------------------------------------------------------------------------
# llc_slice.toml  Sign-off configuration of the slice top
# ----------------------------------------------------------------------------
include = ["signoff/llc_slice.limits.toml", "flow/llc_slice/bumps.toml"]
design  = "designs/llc_slice.json"

# Eight banks' layouts under the top make the decks and the flat checks
# several times a bank's run
patience = 4

# The layout folders of the top and of the bank it places (-D to judge
# another run's databases)
[vars]
layout = "build/llc_slice"
bank   = "build/llc_bank"

[files]
synth = "$layout/1_synth.v"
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

# The bank partition, hardened once and placed eight times
[[macro]]
name = "llc_bank"
lef  = "$bank/views/llc_bank.lef"
gds  = "$bank/6_final.gds"
lib  = { slow = "$bank/views/llc_bank_SS.lib", typical = "$bank/views/llc_bank_TT.lib", fast = "$bank/views/llc_bank_FF.lib" }

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# The port answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is
# always 0, as the register map states
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "AXI4-Lite responses are OKAY or SLVERR only, whose low bit is 0"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Each reset port asserts asynchronously and is released through its own
# two-flop synchronizer on clk. Shift mode bypasses the synchronizers.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.u_sync_first", "u_core_reset.u_sync_second"]
modes  = ["func"]
reason = "core reset port, released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_axi_n"]
to     = ["u_axi_reset.u_sync_first", "u_axi_reset.u_sync_second"]
modes  = ["func"]
reason = "AXI reset port, released through its two-flop synchronizer"

# In functional mode every path from a scan input is cut: it reaches only
# scan data pins, the banks' among them, whose scan enable is held low
# there (make scan-ports proves the structure). The inputs therefore read
# as asynchronous into the banks' clock domain.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["bank[*].u_bank.scan_in"]
modes  = ["func"]
reason = "scan data into the banks' scan data pins, captured only in shift mode; functional mode holds scan_en low"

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
