read_db $::env(IMAGE_ODB)

proc save_layout_image {file} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # spare groups in the first highlight colour
  set block [ord::get_db_block]
  if {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]]} {
    select -type Inst -name spare_* -highlight 1
  }
  set die [$block getDieArea]
  set side [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
  save_image -resolution [expr {$side / 600.0}] $file
}

# save_image needs the main window, which a batch session opens only this way
gui::show "save_layout_image $::env(IMAGE_PNG)" false
