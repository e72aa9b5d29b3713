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
# The minimum outside delay is taken as zero.
set outside [at_mean_arrival clk]

set request_inputs [get_ports -filter "direction == input" {req_* rst_n}]
set bus_inputs     [get_ports -filter "direction == input" {wr_* cfg_* scan_* test_mode}]
set return_outputs [get_ports rd_*]
set event_outputs  [get_ports {err_* req_ready scan_out*}]

set_input_delay  {*}$outside -max 520 $request_inputs
set_input_delay  {*}$outside -min   0 $request_inputs
set_input_delay  {*}$outside -max 530 $bus_inputs
set_input_delay  {*}$outside -min   0 $bus_inputs

set_output_delay {*}$outside -max 500 $return_outputs
set_output_delay {*}$outside -min   0 $return_outputs
set_output_delay {*}$outside -max 510 $event_outputs
set_output_delay {*}$outside -min   0 $event_outputs
