# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of the placed bank
# ----------------------------------------------------------------------------
# Needs the GUI: xvfb-run -s "-screen 0 1600x1600x24" openroad -gui ...
# BANK_STAGE names the database (3_place unless given).
source flow/llc_bank/setup.tcl
set stage [expr {[info exists ::env(BANK_STAGE)] ? $::env(BANK_STAGE) : "3_place"}]
read_db $bank_dir/$stage.odb

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Narrower pictures leave the standard cells out
save_image -area [list 0 0 $bank_width $bank_height] -width 640 $::env(BANK_PICTURE)
exit
