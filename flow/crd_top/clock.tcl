source $::env(FLOW_LIB_DIR)/scan.tcl
source $::env(FLOW_LIB_DIR)/spares.tcl
set block [ord::get_db_block]

# port budgets count from the mean clock arrival of the built tree, so the SDC is
# read again before the timing repair that the flow was told to skip
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# register pins below a tree net, through clock buffers and gates
proc tree_registers {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set found [concat $found [tree_registers [[$inst findITerm Y] getNet]]]
    } elseif {[string match ICG* $master]} {
      set found [concat $found [tree_registers [[$inst findITerm GCLK] getNet]]]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found $iterm
    }
  }
  return $found
}

proc arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# the clock pin of the register that drives a pin, through buffers on the way
proc register_clock_pin {iterm} {
  for {set step 0} {$step < 8} {incr step} {
    set driver NULL
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return [$inst findITerm CLK]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return NULL
    }
  }
  return NULL
}

# the input net of the clock buffer that drives a net
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return NULL
}

# distance in um from a pin to the driver of a net
proc driver_distance {net iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_box [$iterm getBBox]
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set box [[$candidate getInst] getBBox]
      return [expr {(abs([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) \
        + abs([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax])) / 2.0 / $dbu}]
    }
  }
  return 0.0
}

proc earliest_arrival {iterms} {
  set earliest ""
  foreach iterm $iterms {
    set time [arrival $iterm]
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
    }
  }
  return $earliest
}

# each SRAM clock pin gets a buffer of its own beside it, whose input hangs on
# the lowest net above the leaf of the SRAM's earliest input register that
# clocks the macro at least 40 ps ahead of every register that drives it, so it
# meets its 50 ps hold time with a short data path. The macro's clock pin loads
# 25 fF: driven straight over a long wire, tile 7's SRAM read 41.6 ps ahead of
# its address registers on placement estimates and was clocked 56 ps after its
# write-data registers once routed (623 hold buffers). A net whose driver stands
# over 60 um from the pin is not taken, which keeps each SRAM on its own
# column's tree (the root nets of a column are at most 54 um from its SRAMs).
# The SRAMs hang before the columns are balanced, because a clock pin on an
# upper net delays every register below it (53 ps in column 0 when they were
# hung after the balance)
set sram_lead 40.0
set sram_reach 60.0
set sram_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_count 0
set dbu [$block getDbUnitsPerMicron]
set sram_file [open $::env(RESULTS_DIR)/sram_clock_pins.txt]
while {[gets $sram_file line] >= 0} {
  # names keep their escaped brackets, so the line is split, not read as a list
  lassign [split $line " "] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "clock: no instance $inst_name"
  }

  # registers behind every input of the macro
  set register_pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $pin_name || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register_pin [register_clock_pin $iterm]
    if {$register_pin ne "NULL" && $register_pin ni $register_pins} {
      lappend register_pins $register_pin
    }
  }
  if {[llength $register_pins] == 0} {
    error "clock: no register found behind the inputs of $inst_name"
  }
  set first [lindex $register_pins 0]
  foreach register_pin $register_pins {
    if {[arrival $register_pin] < [arrival $first]} {
      set first $register_pin
    }
  }

  # the buffer stands outside the macro's edge at its clock pin
  set clock_pin [$inst findITerm $pin_name]
  set buffer [odb::dbInst_create $block $sram_master clk_sram_$sram_count]
  set buffer_net [odb::dbNet_create $block clk_sram_${sram_count}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $clock_pin connect $buffer_net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set pin_box [$clock_pin getBBox]
  set macro_box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - 2 * $dbu - [$sram_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + 2 * $dbu}]
  }
  $buffer setLocation $buffer_x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set buffer_input [$buffer findITerm A]
  incr sram_count

  set leaf [$first getNet]
  set net [parent_net $leaf]
  set taken NULL
  set lead 0.0
  while {$net ne "NULL" && ![$net isDoNotTouch] && [driver_distance $net $buffer_input] <= $sram_reach} {
    $buffer_input connect $net
    estimate_parasitics -placement
    set taken $net
    set lead [expr {[earliest_arrival $register_pins] - [arrival $clock_pin]}]
    if {$lead >= $sram_lead} {
      break
    }
    $buffer_input disconnect
    set above [parent_net $net]
    if {$above eq "NULL" || [$above isDoNotTouch] || [driver_distance $above $buffer_input] > $sram_reach} {
      break
    }
    set net $above
  }
  if {$taken eq "NULL"} {
    set taken $leaf
  }
  if {[$buffer_input getNet] eq "NULL"} {
    $buffer_input connect $taken
    estimate_parasitics -placement
    set lead [expr {[earliest_arrival $register_pins] - [arrival $clock_pin]}]
  }
  puts [format "clock: %s/%s through %s on %s, %.1f ps ahead of the earliest of its %d input registers" \
    $inst_name $pin_name [$buffer getName] [$taken getName] $lead [llength $register_pins]]
}
close $sram_file

# the tiles' own insertion at the slow corner, from their timing view
set view [open $::env(TILE_LIB_SLOW)]
set tile_insertion ""
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_insertion]} {
  error "clock: no max_clock_tree_path in $::env(TILE_LIB_SLOW)"
}

# each column's registers are delayed at their tap until their mean arrival
# reaches the tiles' flops: the tile pins' mean arrival plus the tiles' insertion
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
for {set column 0} {[$block findInst clk_tap_$column] ne "NULL"} {incr column} {
  set tap [$block findInst clk_tap_$column]
  set tile_buffer [$block findInst clk_tile_$column]
  set tile_pins {}
  foreach iterm [[[$tile_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tile_pins $iterm
    }
  }
  set registers [tree_registers [[$tap findITerm Y] getNet]]
  set target [expr {[mean_arrival $tile_pins] + $tile_insertion}]
  set location [$tap getLocation]
  set added 0
  while {[mean_arrival $registers] < $target - 10.0 && $added < 24} {
    set buffer [odb::dbInst_create $block $delay_master clk_delay_${column}_$added]
    set delay_net [odb::dbNet_create $block clk_delay_${column}_${added}_net]
    $delay_net setSigType CLOCK
    set tap_input [$tap findITerm A]
    set input_net [$tap_input getNet]
    set held [$input_net isDoNotTouch]
    $input_net setDoNotTouch 0
    $tap_input disconnect
    $tap_input connect $delay_net
    [$buffer findITerm A] connect $input_net
    $input_net setDoNotTouch $held
    [$buffer findITerm Y] connect $delay_net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    incr added
    estimate_parasitics -placement
  }
  puts [format "clock: column %d, tile flops at %.1f ps, %d registers at %.1f ps after %d delay buffers" \
    $column $target [llength $registers] [mean_arrival $registers] $added]
}
# spare flops back on the ungated tree, near their groups, once the SRAMs hang
# and the columns are balanced without them; the strips' far groups stand up to
# 118 um from any register and are reached down the west and east strips and
# the channels between tile columns
source [file join [file dirname [info script]] setup.tcl]
set corridors [list [expr {$west_strip / 2.0}] [expr {$die_width - $east_strip / 2.0}]]
for {set column 1} {$column < $tile_columns} {incr column} {
  lappend corridors [expr {($tile_x([expr {$column - 1}]) + $tile_side + $tile_x($column)) / 2.0}]
}
hang_spare_clocks clk $::env(SPARE_CLOCK_REPEAT) $corridors \
  [list [expr {$spine_y + $tile_halo + 2.0}] [expr {$north_row_y - $tile_halo - 2.0}]]
estimate_parasitics -placement
lift_spare_clocks 15.0

set delay_cells [get_cells -quiet {clk_delay_* clk_sram_*}]
if {[llength $delay_cells]} {
  set_dont_touch $delay_cells
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $delay_cells -filter "direction == output"]]
}
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# tree and repair buffers join the supply nets
global_connect
