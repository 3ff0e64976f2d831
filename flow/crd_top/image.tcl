# layout picture of the top: macros and cells with the M8 and M9 grid, with
# the clock nets on M4 to M7 when IMAGE_VIEW is clock, or with the whole clock
# wiring, trunk and taps, over tiles, SRAMs and the spine's cells when it is
# floorplan (the spine's signal wiring would hide the trunk); the view is drawn in a GUI session
# started from a plain one, since save_image in a session started with -gui
# writes nothing here
if {![gui::enabled]} {
  read_db $::env(IMAGE_ODB)
  gui::show "source [info script]" false
} else {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  set view [expr {[info exists ::env(IMAGE_VIEW)] ? $::env(IMAGE_VIEW) : "grid"}]
  if {$view eq "floorplan"} {
    foreach layer {M2 M3 M4 M5 M6 M7} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Clock" visible true
  } elseif {$view eq "clock"} {
    foreach layer {M4 M5 M6 M7} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Clock" visible true
  } elseif {$view eq "mask"} {
    foreach layer {M2 M3 M4 M5} {
      gui::set_display_controls "Layers/$layer" visible true
    }
  } else {
    gui::set_display_controls "Layers/M8" visible true
    gui::set_display_controls "Layers/M9" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
  }
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true

  # spare groups in the first highlight colour; in the mask view the spares
  # that the seed mask uses and its nets, from the ECO's lists, instead
  set block [ord::get_db_block]
  if {$view eq "mask"} {
    foreach {list type colour} [list $::env(IMAGE_USED_SPARES) Inst 2 $::env(IMAGE_CHANGED_NETS) Net 1] {
      set file [open $list]
      foreach line [split [read $file] "\n"] {
        set name [lindex [split $line "\t"] 0]
        if {$name ne "" && ![string match "#*" $name]} {
          select -type $type -name [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name] -highlight $colour
        }
      }
      close $file
    }
  } elseif {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]]} {
    select -type Inst -name spare_* -highlight 1
  }
  set die [$block getDieArea]
  set side [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
  gui::fit
  # the mask view shows the area of the change alone: the used spares and
  # the pins of the changed nets, with 5 um around them
  if {$view eq "mask"} {
    set dbu [$block getDbUnitsPerMicron]
    set area {}
    set file [open $::env(IMAGE_CHANGED_NETS)]
    set boxes {}
    foreach name [split [string trim [read $file]] "\n"] {
      foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        lappend boxes [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
      }
    }
    close $file
    foreach box $boxes {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![llength $area]} {
        set area $corners
      } else {
        lassign $area x0 y0 x1 y1
        set area [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
          [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
      }
    }
    lassign $area x0 y0 x1 y1
    set margin [expr {5 * $dbu}]
    set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
      [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
    set width [expr {[lindex $area 2] - [lindex $area 0]}]
    save_image -area $area -resolution [expr {$width / 2000.0}] $::env(IMAGE_PNG)
    return
  }
  # the spine's cells are drawn only from about three pixels a cell row up, so
  # the floorplan view is drawn at 4,000 pixels and scaled down by the make target
  set pixels [expr {$view eq "floorplan" ? 4000.0 : 1400.0}]
  save_image -resolution [expr {$side / $pixels}] $::env(IMAGE_PNG)
}
