# ----------------------------------------------------------------------------
# flat_case.sdc  Constraints of the flat timing check's bad case
# ----------------------------------------------------------------------------
# Units are ps and fF, as in the slice's own SDC.

source /opt/signoff/sdc.tcl

create_clock -name clk -period 300 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival clk]
set_input_delay  {*}$core -max 50 [get_ports d_in]
set_input_delay  {*}$core -min 0  [get_ports d_in]
set_output_delay {*}$core -max 50 [get_ports d_out]
set_output_delay {*}$core -min 0  [get_ports d_out]
