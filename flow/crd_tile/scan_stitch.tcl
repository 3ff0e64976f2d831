source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB_DIR)/spares.tcl

# the pins were placed with the floorplan, so the flow skipped this placement;
# the chains are ordered on a quick one and placed again with timing after
global_placement -density [place_density_with_lb_addon]

# spare groups at the centres of a square grid over the core, fixed before the
# chains are stitched, so that their flops join the chains where they stand
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid $::env(SPARE_GRID)
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($dbu) / $grid}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($dbu) / $grid}]
set points {}
for {set row 0} {$row < $grid} {incr row} {
  for {set column 0} {$column < $grid} {incr column} {
    lappend points [list r${row}c$column \
      [expr {[$core xMin] / double($dbu) + ($column + 0.5) * $pitch_x}] \
      [expr {[$core yMin] / double($dbu) + ($row + 0.5) * $pitch_y}]]
  }
}
set placed [place_spare_groups $points {} $::env(SPARE_SNAP) clk $::env(REPORTS_DIR)/spare_groups.txt]
if {$placed != [llength $points]} {
  error "spares: [expr {[llength $points] - $placed}] groups found no place"
}

stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_LIMIT) $scan_lane_width \
  $::env(REPORTS_DIR)/scan_chains.txt
