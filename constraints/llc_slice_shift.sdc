# ----------------------------------------------------------------------------
# llc_slice_shift.sdc  Scan-shift constraints of the slice top
# ----------------------------------------------------------------------------
# Units: ps and fF

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Every clock gate is open through its test enable, the divider's too, so
# all registers, the clk_axi ones included, shift on clk.
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode holds scan shift on and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# All ports, a quarter of the shift period
# ----------------------------------------------------------------------------
set core   [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]

set_input_delay  {*}$core -max 2500 $inputs
set_input_delay  {*}$core -min 0    $inputs
set_output_delay {*}$core -max 2500 [all_outputs]
set_output_delay {*}$core -min 0    [all_outputs]
