# the combinational cells of one path take their SLVT twin; each cell's old
# master is added to the changes, and a cell already there is left
proc vt_swap_cells {path_end changes} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach pin [[$path_end path] pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [dict exists $changes [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
      continue
    }
    set name [$master getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} faster]} {
      continue
    }
    set twin [$db findMaster $faster]
    if {$twin eq "NULL"} {
      continue
    }
    dict set changes [$inst getName] $name
    $inst swapMaster $twin
  }
  return $changes
}

# setup ECO on the routed and extracted database: cells on paths under the
# setup margin take the SLVT flavour of their own footprint. The flavours share
# their layout but for the implant layers, so no wire is touched and the
# extracted parasitics stay valid. The resizer cannot do this here, since it
# stops in the global router on a routed block (RSZ-0074)
proc vt_swap_setup {setup_margin hold_floor passes} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0

  for {set pass 1} {$pass <= $passes} {incr pass} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    if {$setup >= $setup_margin} {
      break
    }
    set hold_before [sta::worst_slack_cmd min]
    set changes {}
    set slack_max [sta::time_sta_ui [expr {$setup_margin * 1e-12}]]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $slack_max] {
      set changes [vt_swap_cells $path_end $changes]
    }
    if {[dict size $changes] == 0} {
      break
    }

    # a pass that takes hold under the floor, or lower still when it started
    # there, is taken back whole
    set hold_after [sta::worst_slack_cmd min]
    if {$hold_after < min($hold_before, $hold_floor * 1e-12)} {
      dict for {name master} $changes {
        [$block findInst $name] swapMaster [$db findMaster $master]
      }
      puts [format "eco: pass %d of SLVT swaps taken back, hold %.1f ps" $pass [expr {$hold_after * 1e12}]]
      break
    }
    incr swapped [dict size $changes]
    puts [format "eco: pass %d moved %d cells to SLVT, setup %.1f ps hold %.1f ps" $pass \
      [dict size $changes] [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {$hold_after * 1e12}]]
  }
  return $swapped
}

# the cells of the worst setup path to one pin take their SLVT flavour, to
# make room for hold buffers at that pin; the names and old masters are
# returned, so that the caller can take them back
proc vt_swap_path {pin} {
  set changes {}
  foreach path_end [find_timing_paths -path_delay max -to $pin -group_path_count 1] {
    set changes [vt_swap_cells $path_end $changes]
  }
  return $changes
}

proc vt_swap_back {changes} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  dict for {name master} $changes {
    [$block findInst $name] swapMaster [$db findMaster $master]
  }
}

# a driver whose output or load pins break the slew limit takes its SLVT
# flavour, which drives the same wire harder without new routing
proc vt_swap_slew {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  if {[sta::max_slew_violation_count] == 0} {
    return 0
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "eco: slew at $name, not an instance pin"
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [$block findInst [get_full_name [$driver instance]]]
      if {$inst ne "NULL" && $inst ni $drivers} {
        lappend drivers $inst
      }
    }
  }
  set swapped 0
  foreach inst $drivers {
    set name [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      puts "eco: slew at spare [$inst getName] left alone"
      continue
    }
    if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} faster] || [$db findMaster $faster] eq "NULL"} {
      puts "eco: slew at [$inst getName] ($name) has no faster flavour"
      continue
    }
    $inst swapMaster [$db findMaster $faster]
    incr swapped
    puts "eco: [$inst getName] $name to $faster for slew"
  }
  return $swapped
}
