# ----------------------------------------------------------------------------
# check_access.tcl  Router access to every pin of a macro abstract
# ----------------------------------------------------------------------------
# The abstract (ACCESS_LEF, macro ACCESS_MACRO) is placed twice on the
# slice's track grid, as the slice places the bank (R0 and MY), with every
# signal pin on a net of its own, and the detailed router's pin access must
# find an access point on each.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(ACCESS_LEF)

set db     [ord::get_db]
set master [$db findMaster $::env(ACCESS_MACRO)]
if {$master eq "NULL"} {
  error "access: no macro $::env(ACCESS_MACRO) in $::env(ACCESS_LEF)"
}
set chip  [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip access_check]

# Origins on the 48 nm grid of M4 and M5, with room for the router round them
set width  [$master getWidth]
set height [$master getHeight]
set margin 20016
$block setDieArea [odb::new_Rect 0 0 [expr {2 * $width + 3 * $margin}] [expr {$height + 2 * $margin}]]

set pins 0
foreach {name orient x} [list u_r0 R0 $margin u_my MY [expr {$width + 2 * $margin}]] {
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $margin
  $inst setPlacementStatus FIRM
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [odb::dbNet_create $block "${name}_[$mterm getName]"]
    odb::dbITerm_connect [$inst findITerm [$mterm getName]] $net
    incr pins
  }
}
source $platform/openRoad/make_tracks.tcl

if {[catch {pin_access} result]} {
  puts "access: FAIL, $result"
  exit 1
}
puts "access: $pins pins of [$master getName] reached in R0 and MY"
