# ----------------------------------------------------------------------------
# pdn.tcl  Tap cells and power grid of the bank
# ----------------------------------------------------------------------------
source flow/llc_bank/setup.tcl
read_db $bank_dir/2_3_pins.odb

# ----------------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------------
# Rows within 2 um of an SRAM are cut, which also keeps cells out of the
# slivers between SRAM backs
tapcell \
  -distance             25 \
  -tapcell_master       TAPCELL_ASAP7_75t_L \
  -endcap_master        TAPCELL_ASAP7_75t_L \
  -halo_width_x         2 \
  -halo_width_y         2

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bank grid
# ----------------------------------------------------------------------------
# M1 and M2 rails, M5 and M6 straps. The M6 straps are the bank's supply pins,
# where the slice lands its M7 straps. M6 also carries every east-west signal
# over the SRAMs, so its straps are half as dense as M5's. The first M5 pair
# stands 2.7 um in from the port edge, clear of the M4 signal pins.
define_pdn_grid -name bank -voltage_domains CORE -pins M6

add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAM supplies are M4 rails across each macro; the bank's M5 straps pass
# over them and are joined to every rail.
#
# The grid's halo stays 0.1 um inside the 2 um by which the rows are cut, so
# that the rail of the first row beside an SRAM lies wholly outside it. With
# both at 2 um the VDD rail above the tag SRAM lay 4 nm inside the halo, lost
# its vias to the straps, and its row dropped 5% of the supply.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $bank_srams \
  -halo {1.9 1.9 1.9 1.9}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
bank_check_supplies 0

bank_save 2_4_pdn
