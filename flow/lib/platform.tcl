# ASAP7 PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# Corner names follow the library files (SS 0.63 V 100 C, FF 0.77 V 25 C)
array set corner_tag {slow SS fast FF typical TT}

proc vt_tag {vt} {
  return [string map {VT ""} $vt]
}

proc cell_lefs {} {
  set lefs {}
  foreach vt $::vt_list {
    lappend lefs $::platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  return $lefs
}

proc cell_libs {corner} {
  set tag $::corner_tag($corner)
  set libs {}
  foreach vt $::vt_list {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
  }
  return $libs
}

# The first Vt of the list gives flops, tie cells and clock buffers
proc flop_lib {corner} {
  set vt [lindex $::vt_list 0]
  return $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_$::corner_tag($corner)_nldm_220123.lib
}

proc primary_cell {name} {
  return ${name}_ASAP7_75t_[vt_tag [lindex $::vt_list 0]]
}

# The fakeram views carry one typical table, used at every corner
proc macro_lefs {} {
  set lefs {}
  foreach macro $::macros {
    lappend lefs $::platform_dir/lef/$macro.lef
  }
  return $lefs
}

proc macro_libs {} {
  set libs {}
  foreach macro $::macros {
    lappend libs $::platform_dir/lib/NLDM/$macro.lib
  }
  return $libs
}
