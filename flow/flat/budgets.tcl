# ----------------------------------------------------------------------------
# budgets.tcl  Port budgets of the partition, as its SDC sets them
# ----------------------------------------------------------------------------
# Runs in sta. The partition's SDC is read on its own netlist and written
# back, which gives one delay statement per port.
source flow/common/asap7.tcl

set platform_dir $::env(PLATFORM_DIR)
foreach file [asap7_libs $platform_dir SS {fakeram_256x128 fakeram_256x64 fakeram7_64x256}] {
  read_liberty $file
}
read_verilog $::env(FLAT_BLOCK_V)
link_design $::env(FLAT_BLOCK_MODULE)
read_sdc $::env(FLAT_BLOCK_SDC)
write_sdc -no_timestamp $::env(FLAT_OUT)
