# ----------------------------------------------------------------------------
# 3_1_gpl.tcl  Global placement of the slice top
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source flow/common/asap7.tcl

load_stage 2_4_pdn
set_dont_use $asap7_dont_use

check_constraints
check_banks

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The band and the spine hold few cells for their area. A density near the
# one a block would use keeps each unit together near its pins.
global_placement -timing_driven -density 0.6

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The top's own 24 chains follow the banks' 16 each
source flow/common/scan_stitch.tcl
scan_stitch [expr {[llength [get_ports scan_in*]] - 24}] 24 $build/scan_chains.txt
scan_check_blocks llc_bank 16

# Timing-driven placement keeps the buffers of its repair trials
global_connect
check_supplies

save_stage 3_1_gpl
report_stage 3_1_gpl
