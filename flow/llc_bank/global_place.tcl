# ----------------------------------------------------------------------------
# global_place.tcl  Port buffers and global placement of the bank
# ----------------------------------------------------------------------------
source flow/llc_bank/setup.tcl
bank_open 2_4_pdn

# Synthesis buffers are removed, and every port gets a buffer of its own, so
# the bank drives and loads the slice's wires with a known cell
# buffer_ports skips inputs under case analysis, so the scan enable and test
# mode are freed while the buffers go in.
remove_buffers
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
buffer_ports
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
global_connect

# The cells cover about a sixth of the free rows: a moderate target density
# keeps each unit near its SRAM pins without crowding the channels
global_placement -timing_driven -routability_driven -density 0.55
estimate_parasitics -placement

# Timing-driven placement adds repair buffers of its own
global_connect

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/common/scan_stitch.tcl
scan_stitch 0 16 $bank_dir/scan_chains.txt
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
bank_check_constraints
bank_check_macros
bank_check_supplies 0

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
bank_report $bank_dir/reports/3_1_global_place.txt [list \
  "instances        [llength [[ord::get_db_block] getInsts]]" \
  "setup wns at SS  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps" \
  "setup tns at SS  [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"]

bank_save 3_1_global_place
