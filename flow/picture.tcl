# Layout picture from a stage's DEF

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros, fences and the top straps; the rails would hide the cells
set options {}
foreach layer {M1 M2 M3 M4 M5 M6} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$options $::env(PICTURE)
