source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB_DIR)/scan.tcl
source $::env(FLOW_LIB_DIR)/spares.tcl
release_spare_clocks

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clk_net [$block findNet clk]
if {$clk_net eq "NULL"} {
  error "clock trunk: no net clk"
}

# clock wires are estimated on M5, not the platform's default, which is about
# three times its resistance and would have the tree over-buffered
set_wire_rc -clock -layer M5

# trunk cells, LVT like the tiles' trees
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set tap_master [$db findMaster BUFx12f_ASAP7_75t_L]

# sinks of clk by kind; SRAM clock pins wait off the net until the register
# tree exists, then hang one level above its leaves
set tile_pins {}
set sram_pins {}
set register_pins {}
foreach iterm [$clk_net getITerms] {
  set master [[$iterm getInst] getMaster]
  switch -glob -- [$master getName] {
    crd_tile { lappend tile_pins $iterm }
    fakeram_* { lappend sram_pins $iterm }
    default {
      if {[$iterm isInputSignal]} {
        lappend register_pins $iterm
      }
    }
  }
}
if {[llength $tile_pins] != 2 * $tile_columns || [llength $sram_pins] != 2 * $tile_columns} {
  error "clock trunk: [llength $tile_pins] tile and [llength $sram_pins] SRAM clock pins on clk"
}
puts "clock trunk: [llength $tile_pins] tile pins, [llength $sram_pins] SRAM pins, [llength $register_pins] register and gate pins"

set sram_file [open $::env(RESULTS_DIR)/sram_clock_pins.txt w]
foreach iterm $sram_pins {
  puts $sram_file "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  $iterm disconnect
}
close $sram_file

# one buffer, placed at x y in um, driving a new net
proc trunk_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  # dont_touch cells are skipped by global_connect, so the supply pins are tied here
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  return $output_net
}

# trunk: down the west strip from the pin, east along the spine to its centre,
# then split in two and in two again, so that every tap has the same path
set strip_x [expr {$west_strip / 2.0}]
set spine_x_centre [expr {($tile_x(0) + $tile_x([expr {$tile_columns - 1}]) + $tile_side) / 2.0}]
set column_x {}
for {set column 0} {$column < $tile_columns} {incr column} {
  lappend column_x [expr {$tile_x($column) + $tile_side / 2.0}]
}
set half_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}] \
  [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]]

set net $clk_net
set index 0
set trunk_points [list \
  [list $strip_x [expr {$die_height - 8.0}]] \
  [list $strip_x $spine_centre_y] \
  [list [expr {($strip_x + $spine_x_centre) / 2.0}] $spine_centre_y] \
  [list $spine_x_centre $spine_centre_y]]
set trunk_nets {}
foreach point $trunk_points {
  set net [trunk_buffer clk_trunk_$index $trunk_master {*}$point $net]
  lappend trunk_nets $net
  incr index
}
set centre_net $net

# each column has a tile buffer that drives both tiles' clock pins and a tap
# that the tree builder grows the column's register tree from; the tap is
# delayed by clock.tcl after the tree, to balance registers to the tiles' flops
set tap_nets {}
set tile_nets {}
foreach half {0 1} {
  set half_net [trunk_buffer clk_half_$half $trunk_master [lindex $half_x $half] $spine_centre_y $centre_net]
  lappend trunk_nets $half_net
  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set x [lindex $column_x $column]
    set tile_net [trunk_buffer clk_tile_$column $trunk_master $x [expr {$spine_centre_y + 2.0}] $half_net]
    lappend tile_nets $tile_net
    lappend trunk_nets $tile_net
    lappend tap_nets [trunk_buffer clk_tap_$column $tap_master $x [expr {$spine_centre_y - 2.0}] $half_net]
  }
}

foreach iterm $tile_pins {
  set name [[$iterm getInst] getName]
  if {![regexp {\[(\d+)\\?\]} $name -> tile]} {
    error "clock trunk: $name carries no tile index"
  }
  set column [expr {$tile % $tile_columns}]
  $iterm disconnect
  $iterm connect [lindex $tile_nets $column]
}

# every register and clock gate joins the tap of the column above or below it;
# the strips join the end columns
foreach iterm $register_pins {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set best 0
  for {set column 1} {$column < $tile_columns} {incr column} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $best])} {
      set best $column
    }
  }
  $iterm disconnect
  $iterm connect [lindex $tap_nets $best]
}

# the trunk keeps double spacing on the layers it can take, and is left alone
# by the tree builder and by timing repair; a double width broke the rule that
# ASAP7 shapes be rectangles where the wider wires met their vias
set ndr [$block findNonDefaultRule clk_trunk]
if {$ndr eq "NULL"} {
  set spacings {}
  foreach layer_name {M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
  }
  create_ndr -name clk_trunk -spacing $spacings
}
foreach net [concat [list $clk_net] $trunk_nets] {
  assign_ndr -ndr clk_trunk -net [$net getName]
}
set trunk_names [list [$clk_net getName]]
foreach net $trunk_nets {
  lappend trunk_names [$net getName]
}
set_dont_touch [get_nets $trunk_names]
set_dont_touch [get_cells {clk_trunk_* clk_half_* clk_tile_*}]

# the tree builder works below the taps, and behind each clock gate, whose
# output nets it needs by name
set tree_nets {}
foreach net $tap_nets {
  lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
set gated {}
foreach net [lrange $tree_nets $tile_columns end] {
  lappend gated [$net getName]
}
set tree_nets [concat [lrange $tree_nets 0 [expr {$tile_columns - 1}]] $gated]

# tck has a tree of its own from its pin on the south edge to the TAP
lappend tree_nets tck
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
puts "clock trunk: tree below [llength $tree_nets] nets"
