# ----------------------------------------------------------------------------
# asap7.tcl  ASAP7 views for the team's own OpenROAD stages
# ----------------------------------------------------------------------------
# Shared by the bank and the slice flows. Source it from the project root; the
# procedures take the platform copy (build/platform/asap7, made by
# flow/common/platform.sh), a corner (SS, TT or FF) and the macro masters.

# Threshold flavours in the order that synthesis gives them
set asap7_flavors {LVT RVT SLVT}

# Cells that no stage may add: the platform's own list, and DFFHQx4, which
# has no scan twin
set asap7_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Abbreviation of each flavour in the cell LEF names
set asap7_lef_tags {LVT L RVT R SLVT SL}

proc asap7_lefs {platform macros} {
  global asap7_flavors asap7_lef_tags
  set files [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavor $asap7_flavors {
    lappend files $platform/lef/asap7sc7p5t_28_[dict get $asap7_lef_tags $flavor]_1x_220121a.lef
  }
  foreach macro $macros {
    lappend files $platform/lef/$macro.lef
  }
  return $files
}

proc asap7_libs {platform corner macros} {
  global asap7_flavors
  set directory $platform/lib/NLDM
  set files {}
  foreach flavor $asap7_flavors {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                    OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                    SEQ_%s_%s_nldm_220123.lib} {
      lappend files $directory/asap7sc7p5t_[format $family $flavor $corner]
    }
  }

  # The SRAM views are typical only and serve every corner
  foreach macro $macros {
    lappend files $directory/$macro.lib
  }
  return $files
}

proc asap7_read_lefs {platform macros} {
  foreach file [asap7_lefs $platform $macros] {
    read_lef $file
  }
}

proc asap7_read_libs {platform corner macros} {
  foreach file [asap7_libs $platform $corner $macros] {
    read_liberty $file
  }
}
