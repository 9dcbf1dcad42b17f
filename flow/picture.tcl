# Picture of a placed layout: DEF in PICTURE_DEF, image in PICTURE_PNG
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} { read_lef $lef_dir/$macro.lef }
read_def $env(PICTURE_DEF)

# Cells, macros, keep-outs and fences; the image is drawn once the viewer is up
proc draw_placed {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/M4" visible true
  # routed layouts show their upper wiring and the clock nets, without the filler cells
  if {[info exists ::env(PICTURE_ROUTED)]} {
    foreach layer {M5 M6 M7} { gui::set_display_controls "Layers/$layer" visible true }
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
  }
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.25 $::env(PICTURE_PNG)
}
gui::show draw_placed false
