# -----------------------------------------------------------------------------
# platform.tcl
# ASAP7 libraries, wire values and cell choices
# -----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir  $platform_dir/lib/NLDM
set voltage_flavors {R L SL}

set tap_master   TAPCELL_ASAP7_75t_R
set tie_low      TIELOx1_ASAP7_75t_R
set site_name    asap7sc7p5t
set dont_use     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Technology and cells
proc read_physical {macros} {
  global platform_dir voltage_flavors
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $voltage_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# Liberty of each corner (SS, TT or FF), all three thresholds
proc read_timing {corners macros} {
  global library_dir voltage_flavors
  set several [expr {[llength $corners] > 1}]
  if {$several} { define_corners {*}$corners }
  foreach corner $corners {
    set option [expr {$several ? [list -corner $corner] : {}}]
    foreach flavor $voltage_flavors {
      set vt [string map {R RVT L LVT SL SLVT} $flavor]
      foreach family {AO INVBUF OA SIMPLE} {
        read_liberty {*}$option [lindex [glob $library_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*] 0]
      }
      read_liberty {*}$option $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # The SRAM views are typical only, whatever the corner.
    foreach macro $macros {
      read_liberty {*}$option $library_dir/$macro.lib
    }
  }
}

# Wire values
proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # Clock nets run on M5 and above, not at the platform's mean of 51 ohm/um.
  set_wire_rc -clock -layer M5
}
