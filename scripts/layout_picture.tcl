set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_256x34} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(DEF)

# The image is drawn once the viewer is up, so the view is set from inside it.
proc draw_placement {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Blockages/*" visible true

  # Cells are far below a pixel, so their density is drawn instead.
  gui::set_display_controls "Heat Maps/Placement Density" visible true

  # 0.3 um a pixel gives about 800 pixels across the die
  save_image -resolution 0.3 $::env(PNG)
}

gui::show "draw_placement" false
