# timing ECO on the routed database, sourced by each level's eco.tcl before
# the filler cells go in

source [file join [file dirname [info script]] vt_swap.tcl]

# the routed database is extracted with the kit's rules and the one SPEF is
# read for every corner: read once, it annotates the first corner only, and the
# fast corner's hold then rests on estimates. extract_parasitics rewrites the
# wires it reads (a database saved after it failed DRC by thousands of minimum
# area and corner spacing errors), so a copy is extracted in a session of its
# own, with the cut resistances of this one
proc eco_extract {name} {
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      lappend cuts [$layer getName] [$layer getResistance]
    }
  }
  puts "eco: cut resistance in ohm: $cuts"

  set copy $::env(RESULTS_DIR)/$name.odb
  set ::eco_spef $::env(RESULTS_DIR)/$name.spef
  write_db $copy
  set ::env(EXTRACT_ODB) $copy
  set ::env(EXTRACT_SPEF) $::eco_spef
  set ::env(EXTRACT_CUTS) $cuts
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    $::env(FLOW_LIB_DIR)/extract.tcl >@ stdout 2>@ stderr
  file delete $copy
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::eco_spef
  }
}

# worst setup and hold over both corners, in ps, to the log and the report
proc eco_report {label} {
  set line [format "eco: %s setup %.1f ps hold %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  puts $line
  set report [open $::env(REPORTS_DIR)/5_3_eco.rpt a]
  puts $report $line
  close $report
}

# detailed routing with the flow's own arguments
proc eco_detailed_route {} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1 {*}$arguments
}

# delay buffers in front of each endpoint under the hold target, as many as
# the extracted slack asks for at the least delay that one buffer adds at FF.
# repair_timing is not used here: a net that it changes loses its extracted
# parasitics to a placement estimate, which read one spine path 10 ps slower
# than it routes, so the resizer took that path as repaired and routing again
# left it at 4 ps through two rounds. A buffer at the endpoint changes only the
# short net into it. An endpoint without the setup slack for its buffers is
# left and reported
proc eco_hold_buffers {round target setup_margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master BUFx2_ASAP7_75t_R
  set buffer_hold 10.0
  set buffer_setup 30.0
  set added 0
  set left {}
  set limit [sta::time_sta_ui [expr {$target * 1e-12}]]

  # endpoints first, since each insertion changes the timing graph, and a
  # path end no longer stands once a pin's slack is asked for; a pin stays
  # valid, as no instance is removed
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $limit] {
    set pin [get_property $path_end endpoint]
    if {[catch {sta::sta_to_db_inst [$pin instance]} inst]} {
      set inst NULL
    }
    lappend endpoints [list $pin $inst [expr {[sta::time_ui_sta [get_property $path_end slack]] * 1e12}]]
  }
  set checked {}
  foreach endpoint $endpoints {
    lappend checked [concat $endpoint [list [get_property [lindex $endpoint 0] slack_max]]]
  }
  set endpoints $checked

  foreach endpoint $endpoints {
    lassign $endpoint pin inst slack setup
    set name [get_full_name $pin]
    set count [expr {int(ceil(($target - $slack) / $buffer_hold))}]
    if {$inst eq "NULL" || ![string is double -strict $setup]} {
      lappend left "$name (not an instance pin)"
      continue
    }
    set setup [expr {[sta::time_ui_sta $setup] * 1e12}]

    # an endpoint short of setup for its buffers first takes SLVT cells on its
    # worst setup path, which needs no new wire; the swaps are taken back when
    # they do not make the room
    if {$setup - $count * $buffer_setup < $setup_margin} {
      set changes [vt_swap_path $pin]
      set slack [expr {[sta::time_ui_sta [get_property $pin slack_min]] * 1e12}]
      set faster [expr {[sta::time_ui_sta [get_property $pin slack_max]] * 1e12}]
      set count [expr {max(0, int(ceil(($target - $slack) / $buffer_hold)))}]
      if {$faster - $count * $buffer_setup < $setup_margin} {
        vt_swap_back $changes
        lappend left [format "%s (hold %.1f ps, setup %.1f ps, %.1f ps with %d SLVT cells)" \
          $name $slack $setup $faster [dict size $changes]]
        continue
      }
      puts [format "eco: %d SLVT cells on the setup path to %s, setup %.1f to %.1f ps" \
        [dict size $changes] $name $setup $faster]
    }
    set box [$inst getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set load $pin
    for {set step 0} {$step < $count} {incr step} {
      set buffer hold_eco${round}_$added
      insert_buffer -buffer_cell $master -load_pins $load -location $location \
        -buffer_name $buffer -net_name ${buffer}_net
      set load [get_pins $buffer/A]
      incr added
    }
  }
  puts "eco: round $round put $added hold buffers in front of endpoints under $target ps"
  foreach item $left {
    puts "eco: left without a buffer: $item"
  }
  return $added
}

# one round when the routed database reads hold under the trigger: buffers go
# in with every placed cell locked, so that only they are legalized. The ECO then routes
# the whole block again in detail from its guides, because the detailed router
# given a routed block with a few unrouted nets starts over on every region and
# ends on hundreds of thousands of violations against the wires that stay
proc eco_round {round trigger target} {
  set block [ord::get_db_block]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  if {$hold >= $trigger} {
    puts [format "eco: hold %.1f ps meets %.1f ps, nothing to repair" $hold $trigger]
    return 0
  }

  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  eco_hold_buffers $round $target $::eco_setup_margin
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental

  set nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
  puts "eco: wires of $nets nets removed, routing again from the guides"
  eco_detailed_route
  eco_extract 5_3_eco_$round
  eco_report "after round $round"
  eco_slew "after round $round"
  return 1
}

# routing again from the guides can lengthen a net past the slew limit
proc eco_slew {label} {
  set count [sta::max_slew_violation_count]
  if {$count == 0} {
    return
  }
  puts "eco: $label, $count pins over the slew limit"
  vt_swap_slew
  puts "eco: $label, [sta::max_slew_violation_count] pins over the slew limit after SLVT swaps"
  eco_report "$label, after slew swaps"
}

# rounds until extracted hold meets the trigger; routing again from the guides
# moves every wire, so a round can leave new endpoints under it
proc eco_hold {trigger target rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    if {![eco_round $round $trigger $target]} {
      return
    }
  }
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  if {$hold < $trigger} {
    puts [format "eco: hold %.1f ps still under %.1f ps after %d rounds" $hold $trigger $rounds]
  }
}

# sign-off times func with scan_en held low, and shift with it free at 100 MHz.
# The flow's own mode times scan_en to the SE pins at the mission clock, which
# no sign-off mode asks of it, so the setup swaps are judged in func
proc eco_mode {mode sdc} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# the stage: extraction, hold rounds in the flow's mode, then setup by SLVT
# swaps on the func mode; figures in ps
proc eco_stage {sdc trigger target rounds setup_margin} {
  set ::eco_setup_margin $setup_margin
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  file delete $::env(REPORTS_DIR)/5_3_eco.rpt

  # port budgets follow the routed tree, so the SDC is read again once extracted
  eco_extract 5_3_eco_0
  set ::clock_tree_built 1
  read_sdc $sdc
  eco_report "routed"

  eco_hold $trigger $target $rounds

  eco_mode func $sdc
  eco_report "func"
  if {[vt_swap_setup $setup_margin $trigger 5] > 0} {
    eco_report "func, after SLVT swaps"
  }
  eco_slew "func"
}
