# ----------------------------------------------------------------------------
# llc_slice_func.sdc  Functional-mode constraints of the slice top
# ----------------------------------------------------------------------------
# Units: ps and fF

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 940 [get_ports clk]

# The divider's clock gate passes every other rising edge of clk
set axi_gate [get_pins -hierarchical u_clock_divider/u_gate/u_cell/GCLK]
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} $axi_gate

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

set core [at_mean_arrival clk]
set axi  [at_mean_arrival clk_axi]

proc port_inputs {pattern} {
  return [get_ports -filter "direction == input" $pattern]
}

proc port_outputs {pattern} {
  return [get_ports -filter "direction == output" $pattern]
}

# ----------------------------------------------------------------------------
# Request port
# ----------------------------------------------------------------------------
set_input_delay  {*}$core -max 330 [port_inputs req_*]
set_input_delay  {*}$core -min 0   [port_inputs req_*]
set_output_delay {*}$core -max 470 [port_outputs req_*]
set_output_delay {*}$core -min 0   [port_outputs req_*]

# ----------------------------------------------------------------------------
# Fill channel
# ----------------------------------------------------------------------------
set_input_delay  {*}$core -max 420 [port_inputs fill_*]
set_input_delay  {*}$core -min 0   [port_inputs fill_*]
set_output_delay {*}$core -max 470 [port_outputs fill_*]
set_output_delay {*}$core -min 0   [port_outputs fill_*]

# ----------------------------------------------------------------------------
# Write and snoop channel
# ----------------------------------------------------------------------------
set_input_delay  {*}$core -max 380 [port_inputs wr_*]
set_input_delay  {*}$core -min 0   [port_inputs wr_*]
set_output_delay {*}$core -max 470 [port_outputs wr_*]
set_output_delay {*}$core -min 0   [port_outputs wr_*]

# ----------------------------------------------------------------------------
# Read channel
# ----------------------------------------------------------------------------
set_output_delay {*}$core -max 470 [port_outputs rd_*]
set_output_delay {*}$core -min 0   [port_outputs rd_*]
set_input_delay  {*}$core -max 330 [port_inputs rd_*]
set_input_delay  {*}$core -min 0   [port_inputs rd_*]

# ----------------------------------------------------------------------------
# Victim channel
# ----------------------------------------------------------------------------
set_output_delay {*}$core -max 510 [port_outputs vic_*]
set_output_delay {*}$core -min 0   [port_outputs vic_*]
set_input_delay  {*}$core -max 330 [port_inputs vic_*]
set_input_delay  {*}$core -min 0   [port_inputs vic_*]

# ----------------------------------------------------------------------------
# AXI4-Lite port, half the clk_axi period
# ----------------------------------------------------------------------------
set_input_delay  {*}$axi -max 940 [port_inputs axi_*]
set_input_delay  {*}$axi -min 0   [port_inputs axi_*]
set_output_delay {*}$axi -max 940 [port_outputs axi_*]
set_output_delay {*}$axi -min 0   [port_outputs axi_*]

# ----------------------------------------------------------------------------
# Divider phase, scan and test ports
# ----------------------------------------------------------------------------
set_output_delay {*}$core -max 470 [get_ports clk_axi_phase]
set_output_delay {*}$core -min 0   [get_ports clk_axi_phase]

set_input_delay  {*}$core -max 330 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay  {*}$core -min 0   [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$core -max 470 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0   [get_ports scan_out[*]]

# A scan output carries the last register of its chain, a bank's chains
# straight from the bank. Only the tester samples it, in shift mode, which
# times it at 10 ns. In functional mode nothing receives it.
set_false_path -to [get_ports scan_out[*]]

# A bank's scan inputs reach only the scan data pins of its scan flops,
# whose scan enable is the bank's scan_en pin, wired to the scan_en port
# that functional mode holds low. No functional capture depends on them;
# shift mode times the same wires at 10 ns.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name == llc_bank" *] \
  -filter "direction == input && name =~ scan_in*"]

# A top chain's scan input reaches, through buffers only, the scan data pin
# of the chain's first flop, whose scan enable comes from the scan_en port
# that functional mode holds low. Shift mode times the same wires at 10 ns.
# The path is cut at the top's registers only, so that the banks' scan_in
# pins keep their arrivals and stay under the false path above. The check
# scan-ports proves the structure on the stitched netlist.
set_false_path -from [get_ports scan_in[*]] -to [all_registers]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets go to their own two-flop synchronizers on clk. Their delay
# counts from the clock's edge at the port, not from the registers' mean
# arrival: a reference pin would add the tree's latency (about 800 ps at SS)
# to the arrival, which the bound below does not take off.
set_input_delay  -clock clk -max 330 [get_ports {rst_n rst_axi_n}]
set_input_delay  -clock clk -min 0   [get_ports {rst_n rst_axi_n}]

# Assertion is asynchronous, so the path into the synchronizers carries a
# bound of one core period in place of the clock's.
set_max_delay 940 -ignore_clock_latency -from [get_ports {rst_n rst_axi_n}]

# Release is synchronized, so the asynchronous inputs have no hold check
set_false_path -hold -from [get_ports {rst_n rst_axi_n}]
