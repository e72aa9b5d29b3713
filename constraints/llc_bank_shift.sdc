# ----------------------------------------------------------------------------
# llc_bank_shift.sdc  Bank partition constraints, scan shift
# ----------------------------------------------------------------------------
# Units are ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Shift holds scan enable and test mode, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set inputs  [get_ports -filter "direction == input" {req_* wr_* cfg_* scan_* rst_n test_mode}]
set outputs [all_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 4 $outputs

# Views are written without a driver on the clock port
if {![info exists ::llc_bank_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# A quarter of the 10 ns shift period lies outside the bank on every port,
# as at the slice's own pins.
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 2500 $inputs
set_input_delay  {*}$outside -min    0 $inputs
set_output_delay {*}$outside -max 2500 $outputs
set_output_delay {*}$outside -min    0 $outputs
