source $::env(FLOW_LIB_DIR)/scan.tcl
source $::env(FLOW_LIB_DIR)/spares.tcl
source [file join [file dirname [info script]] setup.tcl]

# the chains are ordered on a quick placement and placed again with timing after
global_placement -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(SPARE_PITCH)

# evenly spaced values from first to last, no further apart than step
proc spaced {first last step} {
  set count [expr {max(1, int(ceil(($last - $first) / $step - 1e-9)))}]
  set values {}
  for {set index 0} {$index <= $count} {incr index} {
    lappend values [expr {$first + ($last - $first) * $index / double($count)}]
  }
  return $values
}

# spare groups: two rows along the spine either side of the trunk, one along
# the south strip, and columns down the west and east strips, which are narrow
# enough for a wider pitch
set west_x [expr {$west_strip / 2.0}]
set east_x [expr {$die_width - $east_strip / 2.0}]
set south_y [expr {$south_strip / 2.0}]
set top_y [expr {$die_height - $core_margin - 4.0}]
set spine_rows [list [expr {$spine_centre_y - $::env(SPARE_SPINE_OFFSET)}] [expr {$spine_centre_y + $::env(SPARE_SPINE_OFFSET)}]]
set points {}
foreach y $spine_rows row {s n} {
  set column 0
  foreach x [spaced $west_x $east_x $pitch] {
    lappend points [list ${row}$column $x $y]
    incr column
  }
}
# the spine's centre between two tile columns lies farther than the reach
# from both rows once they step round the SRAMs, so it has a group of its own
for {set column 1} {$column < $tile_columns} {incr column} {
  set x [expr {($tile_x([expr {$column - 1}]) + $tile_side + $tile_x($column)) / 2.0}]
  lappend points [list c$column $x [expr {$spine_centre_y + $::env(SPARE_CENTRE_OFFSET)}]]
}
set column 0
foreach x [spaced $west_x $east_x [expr {1.5 * $pitch}]] {
  lappend points [list b$column $x $south_y]
  incr column
}
foreach x [list $west_x $east_x] side {w e} {
  set index 0
  foreach y [lrange [spaced $south_y [lindex $spine_rows 0] [expr {1.5 * $pitch}]] 1 end-1] {
    lappend points [list ${side}$index $x $y]
    incr index
  }
  foreach y [lrange [spaced [lindex $spine_rows 1] $top_y [expr {1.5 * $pitch}]] 1 end] {
    lappend points [list ${side}$index $x $y]
    incr index
  }
}

# keep-outs: the trunk along the spine's centre and at its west turn, where
# the clock scripts place their buffers, the SRAM clock buffers beside each
# SRAM, and the port buffers along the core's edge
set keepouts [list \
  [list 0 [expr {$spine_centre_y - 4.0}] $die_width [expr {$spine_centre_y + 4.0}]] \
  [list [expr {$west_x - 4.0}] [expr {$die_height - 12.0}] [expr {$west_x + 4.0}] $die_height]]
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - 3.0}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu) + 3.0}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set core [$block getCoreArea]
set edge 2.0
lassign [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]] x0 y0 x1 y1
lappend keepouts [list $x0 $y0 $x1 [expr {$y0 + $edge}]] [list $x0 [expr {$y1 - $edge}] $x1 $y1] \
  [list $x0 $y0 [expr {$x0 + $edge}] $y1] [list [expr {$x1 - $edge}] $y0 $x1 $y1]

set placed [place_spare_groups $points $keepouts $::env(SPARE_SNAP) clk $::env(REPORTS_DIR)/spare_groups.txt]
if {$placed != [llength $points]} {
  error "spares: [expr {[llength $points] - $placed}] groups found no place"
}

# the top's chains follow the tiles' 32 on the scan ports, and shift only under
# SCAN_MODE, through the same enable that the tiles get
stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_LIMIT) 20.0 \
  $::env(REPORTS_DIR)/scan_chains.txt $::env(SCAN_FIRST_CHAIN) scan_enable
