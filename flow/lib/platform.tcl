# ASAP7 views by threshold voltage and corner

set ::platform_dir $::env(PLATFORM_DIR)
set ::corner_files {slow SS typical TT fast FF}

proc vt_tag {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

proc cell_lefs {vts} {
  set lefs [list $::platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vts {
    lappend lefs $::platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  return $lefs
}

proc cell_libs {corner vts} {
  set code [dict get $::corner_files $corner]
  set dir $::platform_dir/lib/NLDM
  set libs {}
  foreach vt $vts {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_$release.lib.gz
    }
    lappend libs $dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  return $libs
}

# The kit's SRAM and register file views have a typical corner only, so every corner reads it.
proc macro_lefs {masters} {
  lmap master $masters { string cat $::platform_dir/lef/$master.lef }
}

proc macro_libs {masters} {
  lmap master $masters { string cat $::platform_dir/lib/NLDM/$master.lib }
}
