# Kit views at run time, by corner and threshold voltage
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# corner letters as in the kit's file names
set corner_tag [dict create slow SS typical TT fast FF]

proc vt_letter {vt} {
  return [string range $vt 0 end-2]
}

proc cell_lefs {vt_list} {
  global platform_dir
  set files {}
  foreach vt $vt_list {
    lappend files $platform_dir/lef/asap7sc7p5t_28_[vt_letter $vt]_1x_220121a.lef
  }
  return $files
}

proc cell_libs {vt_list corner} {
  global lib_dir corner_tag
  set tag [dict get $corner_tag $corner]
  set files {}
  foreach vt $vt_list {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

# The fakeram views exist at one corner only, so every corner reads the same file.
proc macro_lefs {masters} {
  global platform_dir
  set files {}
  foreach master $masters {
    lappend files $platform_dir/lef/$master.lef
  }
  return $files
}

proc macro_libs {masters} {
  global lib_dir
  set files {}
  foreach master $masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

proc cell_suffix {vt} {
  return _ASAP7_75t_[vt_letter $vt]
}
