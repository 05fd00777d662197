set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_256x34} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(DEF)

# FRAME
# The die with a margin for the pin markers, about 800 pixels across. The viewer leaves out cells
# smaller than a few pixels, so the layout is drawn five times finer and scaled down after.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $micron}]
set die_height [expr {double([$die dy]) / $micron}]
set margin [expr {0.04 * $die_width}]
set area [list [expr {double([$die xMin]) / $micron - $margin}] \
  [expr {double([$die yMin]) / $micron - $margin}] [expr {double([$die xMax]) / $micron + $margin}] \
  [expr {double([$die yMax]) / $micron + $margin}]]
set resolution [expr {($die_width + 2 * $margin) / 800}]
set work $::env(PICTURE_DIR)
file mkdir $work
file delete $work/layout_fine.png $work/layout_pins.png $work/layout_markers.png

# The image is drawn once the viewer is up, so the view is set from inside it.
proc draw_layout {} {
  global area resolution work

  # CELLS, SRAMS, STRAPS AND KEEP-OUT
  # Cells show as their outlines and the SRAMs as their M4 obstructions. M1 stays hidden, since its
  # rails would cover every row. The M8 and M9 straps cover most of the die, so they are drawn
  # nearly transparent over the rest.
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M4 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Layers/M4" color "#b8b8b8ff"
  gui::set_display_controls "Layers/M8" color "#ff404018"
  gui::set_display_controls "Layers/M9" color "#ffe02014"
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible false
  gui::set_display_controls "Blockages/Routing" visible false
  gui::set_display_controls "Blockages/Placement" visible true
  save_image -area $area -resolution [expr {$resolution / 5}] $work/layout_fine.png

  # SIGNAL PINS
  # The markers show only with their nets and layers, so the die's inside is blacked out after.
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M4 M5} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  save_image -area $area -resolution $resolution $work/layout_pins.png
}

gui::show "draw_layout" false

# SCALING, PINS AND KEEP-OUT
# A rectangle in microns as pixels of the final image, whose rows run from the top.
proc pixels {x0 y0 x1 y1} {
  global area resolution
  lassign $area left bottom right top
  return [format "rectangle %d,%d %d,%d" [expr {round(($x0 - $left) / $resolution)}] \
    [expr {round(($top - $y1) / $resolution)}] [expr {round(($x1 - $left) / $resolution)}] \
    [expr {round(($top - $y0) / $resolution)}]]
}

set size [exec magick identify -format %wx%h $work/layout_pins.png]
set inside [pixels [expr {double([$die xMin]) / $micron}] [expr {double([$die yMin]) / $micron}] \
  [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]]
exec magick $work/layout_pins.png -fill black -draw $inside $work/layout_markers.png

# The hatching of a placement blockage vanishes when scaled, so each is drawn again on top.
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts -draw [pixels [expr {double([$box xMin]) / $micron}] \
    [expr {double([$box yMin]) / $micron}] [expr {double([$box xMax]) / $micron}] \
    [expr {double([$box yMax]) / $micron}]]
}
if {![llength $keepouts]} { error "layout picture: the layout has no placement blockage" }
# CELLS OF AN ECO
# Where a list of cells is given, each is marked in blue, a few pixels wide at least, so that the
# change shows at this scale.
set marks {}
if {[info exists ::env(MARK_CELLS)]} {
  set channel [open $::env(MARK_CELLS)]
  set names [split [string trim [read $channel]] \n]
  close $channel
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "layout picture: no instance $name" }
    set box [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $micron}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $micron}]
    set half [expr {1.5 * $resolution}]
    lappend marks -draw [pixels [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }
  if {![llength $marks]} { error "layout picture: $::env(MARK_CELLS) names no cell" }
}
set marking [expr {[llength $marks] ? [list -fill "#3080ff" -stroke "#3080ff" {*}$marks] : {}}]
exec magick $work/layout_fine.png -filter Box -resize $size! $work/layout_markers.png \
  -compose lighten -composite -compose over -fill "#ff404050" -stroke "#ff4040" {*}$keepouts \
  {*}$marking -colors 256 -strip $::env(PNG)
