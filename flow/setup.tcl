# Libraries, corners and wire values

source flow/config.tcl
set_thread_count $thread_count

# Physical views
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}

# Timing views, slow and fast corners
set lib_dir $platform_dir/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavor {RVT LVT SLVT} {
    foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$version
    }
  }
  # The SRAM views are typical only, so both corners share them.
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

proc read_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The platform's clock wire value assumes thin layers; the tree runs on M5.
  set_wire_rc -clock -layer M5
}
