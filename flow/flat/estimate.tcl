# ----------------------------------------------------------------------------
# estimate.tcl  Top netlist and placement parasitics for flat timing
# ----------------------------------------------------------------------------
# Stands in for the routed top's netlist and SPEF while the top is only
# placed. Every figure timed on these files is an estimate.
source flow/common/asap7.tcl

set platform_dir $::env(PLATFORM_DIR)
set out_dir      $::env(FLAT_ESTIMATE_DIR)
set srams        {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
file mkdir $out_dir

set_thread_count $::env(FLAT_THREADS)
source $platform_dir/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Views and database
# ----------------------------------------------------------------------------
asap7_read_libs $platform_dir SS $srams
read_liberty $::env(FLAT_BANK_LIB)
read_db $::env(FLAT_TOP_ODB)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out_dir/llc_slice.v
estimate_parasitics -placement -spef_file $out_dir/llc_slice.spef
