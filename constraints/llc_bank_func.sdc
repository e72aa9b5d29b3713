# ----------------------------------------------------------------------------
# llc_bank_func.sdc  Bank partition constraints, functional mode
# ----------------------------------------------------------------------------
# Units are ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 940 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Scan shift and the test bypasses are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Every bank pin is driven or loaded by a repeater of the slice top.
set inputs  [get_ports -filter "direction == input" {req_* wr_* cfg_* scan_* rst_n test_mode}]
set outputs [all_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 4 $outputs

# The views of the placed bank are written without a driver on the clock
# port, because write_timing_model would count that cell into every arc.
if {![info exists ::llc_bank_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Each delay is the part of the 940 ps cycle spent outside the bank, for the
# farthest bank of the slice (top row, about 780 um up the spine). Distances
# hold for both columns, since a mirrored bank keeps its pin order along the
# port edge. Figures at SS with the 5% derate:
#
#   repeated M7 wire (BUFx12f, 150 to 250 um segments)   48 ps per 100 um
#   clock-to-output of a top register                    75
#   setup of a top register                              25
#   one repeater and the tap into the bank pin           30
#   OR3 in place of a repeater, each row of the chain    15
#   clock skew between the levels                        40
#
#   group       from or to                         path                     ps
#   req_ in     issue register, spine base         75 + 375 + 30 + 40      520
#   rst_n       reset pipeline, spine base         as req_                 520
#   wr_ in      merge register, south band          75 + 380 + 30 + 40      530
#   cfg_ in     control registers, south band       as wr_                  530
#   rd_ out     return register, spine base        375 + 4 x 15 + 25 + 40  500
#   err_ out    control registers, south band       380 + 4 x 15 + 25 + 40  510
#   req_ready   ready register, south band          as err_                 510
#
# The inside of the bank keeps 940 - 30 - 530 = 380 ps from an input pin to
# its register, and 940 - 30 - 510 = 400 ps from a register to an output pin.
# The minimum outside delay was taken as zero.
#
# Revision from flat timing (plan, section 12, "Port budgets revised from
# flat timing"; generated table constraints/llc_bank_budgets_revised_func.tsv).
# The revision run F7 gave, at every port of all eight placements, the
# latest and earliest outside delay the top really leaves; each group's
# budget is that figure with 10 ps of margin, rounded outward to 10 ps.
# wr_data keeps its budget (the revision found it at its limit). Figures in
# ps, -max / -min:
#
#   group                         before     after     reason (flat, F7)
#   req_ in                       520 / 0    480 / 50  latest 468.2, earliest 61.0
#   rst_n                         520 / 0    420 / 70  latest 404.3, earliest 80.5
#   wr_data                       530 / 0    530 / 0   kept
#   wr_valid, wr_last, wr_poison  530 / 0    430 / 40  latest 410.7, earliest 56.1
#   cfg_ in                       530 / 0    510 / 60  latest 491.8, earliest 75.6
#   scan_in, scan_en, test_mode   530 / 0    530 / 0   not timed flat in func
#   rd_ out                       500 / 0    630 / -60  latest 614.0, earliest -49.2
#   err_ out                      510 / 0    450 / -120 latest 432.1, earliest -104.5
#   req_ready                     510 / 0    560 / -80  latest 540.3, earliest -68.0
#   scan_out                      510 / 0    510 / 0   not timed flat in func
#
# A negative -min on an output means that the top's capture of it needs the
# bank's output to stay until that long after the register mean.
set outside [at_mean_arrival clk]

# Direction, ports, -max and -min in ps
foreach {direction ports max min} {
  input  {req_valid req_op* req_full req_set* req_tag*}        480    50
  input  rst_n                                                 420    70
  input  wr_data*                                              530     0
  input  {wr_valid wr_last wr_poison*}                         430    40
  input  cfg_*                                                 510    60
  input  {scan_in* scan_en test_mode}                          530     0
  output rd_*                                                  630   -60
  output err_*                                                 450  -120
  output req_ready                                             560   -80
  output scan_out*                                             510     0
} {
  set_${direction}_delay {*}$outside -max $max [get_ports $ports]
  set_${direction}_delay {*}$outside -min $min [get_ports $ports]
}
