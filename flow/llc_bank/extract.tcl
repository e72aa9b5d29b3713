# ----------------------------------------------------------------------------
# extract.tcl  Parasitics of a routed stage, written as SPEF
# ----------------------------------------------------------------------------
# BANK_STAGE names the database. The database is not saved again: the
# extractor drops the router's patches, which the next route needs.
source flow/llc_bank/setup.tcl
set stage $::env(BANK_STAGE)
read_db $bank_dir/$stage.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $bank_dir/$stage.spef
