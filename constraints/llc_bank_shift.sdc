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
# as at the slice's own pins. The minimum outside delays are those of the
# revision from flat timing (plan, section 12; generated table
# constraints/llc_bank_budgets_revised_shift.tsv), in ps:
#
#   group                         -min before  after  reason (flat, F7)
#   req_ in                       0            60     earliest 71.2
#   rst_n                         0            60     earliest 74.9
#   wr_valid, wr_last, wr_poison  0            40     earliest 50.6
#   cfg_ in                       0            60     earliest 70.0
#   rd_ out                       0            -60    earliest -43.6, as in func
#   err_ out                      0            -110   earliest -98.9
#   req_ready                     0            -80    earliest -62.4
#   wr_data, scan_in, scan_out    0            0      no port timed flat in shift
set outside [at_mean_arrival clk]

# Direction, ports and -min in ps (every -max is 2500)
foreach {direction ports min} {
  input  {req_valid req_op* req_full req_set* req_tag*}         60
  input  rst_n                                                  60
  input  wr_data*                                                0
  input  {wr_valid wr_last wr_poison*}                          40
  input  cfg_*                                                  60
  input  {scan_in* scan_en test_mode}                            0
  output rd_*                                                  -60
  output err_*                                                -110
  output req_ready                                             -80
  output scan_out*                                               0
} {
  set_${direction}_delay {*}$outside -max 2500 [get_ports $ports]
  set_${direction}_delay {*}$outside -min $min [get_ports $ports]
}
