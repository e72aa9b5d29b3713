# ----------------------------------------------------------------------------
# 2_4_pdn.tcl  Tap cells and power grid of the slice top
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/bumps.tcl

read_views
read_db $build/2_3_pins.odb

# ----------------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Slice grid
# ----------------------------------------------------------------------------
# Cell rails and the M5 and M6 straps serve the band and the spine. M7 runs
# over everything and lands on the banks' M6 straps, under an M8 and M9 mesh
# whose M9 straps lie under the bump columns.
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set m9_width 1.6

define_pdn_grid -name slice -voltage_domains CORE -pins M9
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid slice -layer M8 -width 1.6   -spacing 10.9  -pitch 25.0 -offset 5.0
add_pdn_stripe -grid slice -layer M9 -width $m9_width -spacing [expr {$bump_pitch - $m9_width}] \
  -pitch [expr {2 * $bump_pitch}] -offset [bump_first_column $die_width] -starts_with POWER

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# The kit's default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Bank landing
# ----------------------------------------------------------------------------
define_pdn_grid -name bank -macro -cells llc_bank -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

pdngen

save_stage 2_4_pdn
report_stage 2_4_pdn
