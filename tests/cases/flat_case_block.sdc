# ----------------------------------------------------------------------------
# flat_case_block.sdc  Partition budgets of the flat timing check's bad case
# ----------------------------------------------------------------------------
# Units are ps and fF.

source /opt/signoff/sdc.tcl

create_clock -name clk -period 300 [get_ports clk]

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 120 [get_ports d_in]
set_input_delay  {*}$outside -min 0   [get_ports d_in]
set_output_delay {*}$outside -max 120 [get_ports d_out]
set_output_delay {*}$outside -min 0   [get_ports d_out]
