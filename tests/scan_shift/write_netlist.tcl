# ----------------------------------------------------------------------------
# write_netlist.tcl  Netlist of a stitched database for the shift test
# ----------------------------------------------------------------------------
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
