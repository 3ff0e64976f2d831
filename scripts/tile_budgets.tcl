# figures in ps for one corner and one mode go to BUDGET_RESULTS
foreach name {BUDGET_CORNER BUDGET_MODE BUDGET_LIBERTY BUDGET_TOP_NETLIST BUDGET_TILE_NETLIST
    BUDGET_TOP_SPEF BUDGET_TILE_SPEF BUDGET_SDC BUDGET_RESULTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(BUDGET_LIBERTY) $::env(BUDGET_TOP_NETLIST) $::env(BUDGET_TILE_NETLIST) \
    $::env(BUDGET_TOP_SPEF) $::env(BUDGET_TILE_SPEF) $::env(BUDGET_SDC)] {
  if {![file readable $file]} {
    error "missing $file"
  }
}
set corner $::env(BUDGET_CORNER)
set mode $::env(BUDGET_MODE)
if {[info exists ::env(BUDGET_THREADS)]} {
  sta::set_thread_count $::env(BUDGET_THREADS)
}
set results [open $::env(BUDGET_RESULTS) w]

proc figure {args} {
  puts $::results [join $args " "]
  flush $::results
}

figure corner $corner
figure mode $mode

# both levels flat, with their parasitics
source [file join [file dirname [info script]] flat_design.tcl]
set tile_cell [flat_design $::env(BUDGET_LIBERTY) $::env(BUDGET_TILE_NETLIST) $::env(BUDGET_TOP_NETLIST) \
  $::env(BUDGET_TOP_SPEF) $::env(BUDGET_TILE_SPEF)]
set tiles [dict keys $tile_cell]
figure tiles [llength $tiles]

# loaded drivers without parasitics, the clock tree's dummy loads aside
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "report_parasitic_annotation gave no count: [string range $annotation 0 200]"
}
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "report_parasitic_annotation names $name, which is neither pin nor port"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && $net ne "NULL" && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net]]]} {
    incr unannotated
  }
}
if {$unannotated} {
  error "$unannotated loaded drivers have no parasitics"
}

# the tile pins by tile and port, named as the tile's ports without their index
foreach tile $tiles {
  foreach pin [get_pins -of_objects [dict get $tile_cell $tile]] {
    regsub {\[\d+\]$} [get_name $pin] {} port
    dict lappend bus_pins "$tile $port" $pin
    dict set bus_direction $port [get_property $pin direction]
  }
}

# leaf pins wired to a tile pin, split into those inside the tile and the rest
proc wired {tile pin} {
  set inside {}
  set outside {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set connected [$pins next]
    if {![$connected is_leaf] && ![$connected is_top_level_port]} {
      continue
    }
    if {[string first "$tile/" [get_full_name $connected]] == 0} {
      lappend inside $connected
    } else {
      lappend outside $connected
    }
  }
  $pins finish
  return [list $inside $outside]
}

proc loads {pins} {
  lmap pin $pins {if {[$pin is_load]} {set pin} else continue}
}

proc drivers {pins} {
  lmap pin $pins {if {[$pin is_driver]} {set pin} else continue}
}

# constraints of the top, read as flat timing reads them. The tiles' and SRAMs'
# clocks are held off while the SDC sets its port reference, so that the port
# budgets count from the top's own registers as in the top's sign-off.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set macro_clock_pins {}
foreach tile $tiles {
  lappend macro_clock_pins {*}[loads [lindex [wired $tile [lindex [dict get $bus_pins "$tile clk"] 0]] 0]]
}
foreach sram [get_cells -filter "ref_name == fakeram_256x64" *] {
  foreach pin [get_pins -of_objects $sram] {
    if {[get_name $pin] eq "clk"} {
      lappend macro_clock_pins $pin
    }
  }
}
set_case_analysis 0 $macro_clock_pins
read_sdc $::env(BUDGET_SDC)
figure top_mean [format %.1f [mean_clock_arrival clk]]
unset_case_analysis $macro_clock_pins
set_propagated_clock [all_clocks]
figure flat_mean [format %.1f [mean_clock_arrival clk]]

# the tile that holds a pin or instance, or top
proc level_of {name} {
  foreach tile $::tiles {
    if {[string first "$tile/" $name] == 0} {
      return $tile
    }
  }
  return top
}

proc instance_of {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 end-[string length "/[get_name $pin]"]]
}

# early or late arrival in ps, which every pin asked about must have
proc arrival {pin side {edge rise}} {
  set value [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no $side arrival at [get_full_name $pin]"
  }
  return $value
}

proc earliest_edge {pin} {
  expr {min([arrival $pin min rise], [arrival $pin min fall])}
}

proc stats {values} {
  if {![llength $values]} {
    return {- - -}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  lmap value [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]] {format %.1f $value}
}

# register clock pins by instance and by level, the SRAMs among the top's
foreach pin [all_registers -clock_pins] {
  set instance [instance_of $pin]
  dict set register_clock $instance $pin
  dict lappend level_registers [level_of $instance] $pin
}

# each tile's own clock: the pin, the mean over its flops of the midpoint of
# early and late arrival, and the flop nearest that mean, which the tile's
# SDC takes as the reference of its port budgets
foreach tile $tiles {
  set clock_loads [loads [lindex [wired $tile [lindex [dict get $bus_pins "$tile clk"] 0]] 0]]
  set pin_early [tcl::mathfunc::min {*}[lmap pin $clock_loads {arrival $pin min}]]
  set pin_late [tcl::mathfunc::max {*}[lmap pin $clock_loads {arrival $pin max}]]
  set midpoints {}
  foreach pin [dict get $level_registers $tile] {
    lappend midpoints [list [get_full_name $pin] [expr {([arrival $pin min] + [arrival $pin max]) / 2}] $pin]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $midpoints {lindex $entry 1}]] / [llength $midpoints]}]
  set ranked [lsort -real -index 0 [lsort -index 1 [lmap entry $midpoints {list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry}]]]
  set reference [lindex $ranked 0 3]
  dict set tile_clock $tile [dict create pin_early $pin_early pin_late $pin_late mean $mean \
    reference $reference reference_early [arrival $reference min]]
  figure tile $tile clock_pin_early [format %.1f $pin_early] clock_pin_late [format %.1f $pin_late] \
    registers [llength $midpoints] mean [format %.1f $mean] \
    reference [string range [get_full_name $reference] [string length "$tile/"] end] \
    reference_early [format %.1f [arrival $reference min]]
}

# the earliest path of clk into a leaf pin, as its arrival and pins from the
# end back to the source, or empty when clk reaches no data there
proc earliest {pin} {
  set best {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge min]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^]min (\S+) } [$path tag] -> clock]} {
          set tag [$path tag]
          $paths finish
          error "unread path tag at [get_full_name $pin]: $tag"
        }
        if {$clock ne "clk"} {
          continue
        }
        set time [expr {[$path arrival] * 1e12}]
        if {$best eq "" || $time < [lindex $best 0]} {
          set best [list $time [$path pins]]
        }
      }
      $paths finish
    }
  }
  return $best
}

# the start of a path: a register's clock and output pins, or a port
proc start_of {pins} {
  set last [expr {[llength $pins] - 1}]
  for {set index 1} {$index <= $last} {incr index} {
    set pin [lindex $pins $index]
    if {[dict exists $::register_clock [instance_of $pin]] && [dict get $::register_clock [instance_of $pin]] eq $pin} {
      return [list register $pin [lindex $pins [expr {$index - 1}]]]
    }
  }
  set source [lindex $pins $last]
  if {[$source is_top_level_port]} {
    return [list port $source {}]
  }
  error "no register or port starts the path to [get_full_name [lindex $pins 0]]"
}

proc kind_of {start tile} {
  lassign $start type pin
  if {$type eq "port"} {
    return chip_port
  }
  set level [level_of [get_full_name $pin]]
  if {$level eq $tile} {
    return own_flop
  }
  if {$level ne "top"} {
    return tile_flop
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
    return sram
  }
  return top_flop
}

# registers whose data pins a set of pins reaches, on one side of a tile
proc captures {pins tile inside} {
  set found {}
  foreach end [get_fanout -from $pins -flat -endpoints_only] {
    set instance [instance_of $end]
    if {![dict exists $::register_clock $instance]} {
      continue
    }
    if {([level_of $instance] eq $tile) == $inside} {
      dict set found $instance [dict get $::register_clock $instance]
    }
  }
  return [dict values $found]
}

proc worst_hold {pins} {
  set worst {}
  foreach path [find_timing_paths -path_delay min -through $pins -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# one group of one tile copy: the earliest arrival at the far side of the
# group's pins, what launched it, and the clocks at both ends
proc measure {tile port direction} {
  set launchers {}
  set arrivals {}
  set driver_arrivals {}
  set far_pins {}
  set untimed 0
  set unloaded 0
  set first {}
  foreach pin [dict get $::bus_pins "$tile $port"] {
    lassign [wired $tile $pin] inside outside
    if {$direction eq "input"} {
      set far [loads $inside]
      set near [drivers $outside]
    } else {
      set far [loads $outside]
      set near [drivers $inside]
    }
    if {![llength $far]} {
      incr unloaded
      continue
    }
    set best {}
    foreach load $far {
      set path [earliest $load]
      if {$path ne "" && ($best eq "" || [lindex $path 0] < [lindex $best 0])} {
        set best $path
      }
    }
    if {$best eq ""} {
      incr untimed
      continue
    }
    lappend far_pins {*}$far
    lappend arrivals [lindex $best 0]
    foreach driver $near {
      set path [earliest $driver]
      if {$path ne ""} {
        lappend driver_arrivals [lindex $path 0]
      }
    }
    set start [start_of [lindex $best 1]]
    dict set launchers [get_full_name [lindex $start 1]] [list [kind_of $start $tile] {*}$start]
    if {$first eq "" || [lindex $best 0] < [lindex $first 0]} {
      set first [list [lindex $best 0] [get_full_name [lindex $start 1]]]
    }
  }
  set result [dict create bits [llength [dict get $::bus_pins "$tile $port"]] untimed $untimed unloaded $unloaded]
  if {![llength $arrivals]} {
    return $result
  }

  set kinds {}
  set launch_clock {}
  set clock_to_output {}
  set sources {}
  dict for {name launcher} $launchers {
    lassign $launcher kind type pin output
    if {$kind ni $kinds} {
      lappend kinds $kind
    }
    if {$kind eq "tile_flop"} {
      set source [level_of $name]
      if {$source ni $sources} {
        lappend sources $source
      }
    }
    if {$type eq "port"} {
      lappend launch_clock [earliest_edge $pin]
    } else {
      lappend launch_clock [arrival $pin min]
      lappend clock_to_output [expr {[earliest_edge $output] - [arrival $pin min]}]
    }
  }
  set capture_kinds {}
  set capture_clock {}
  foreach pin [captures $far_pins $tile [expr {$direction eq "input"}]] {
    set kind [kind_of [list register $pin] $tile]
    if {$kind ni $capture_kinds} {
      lappend capture_kinds $kind
    }
    lappend capture_clock [arrival $pin min]
  }
  dict set result capture [join [lsort $capture_kinds] +]
  dict set result launcher [join [lsort $kinds] +]
  dict set result sources $sources
  dict set result launchers [dict size $launchers]
  dict set result first [lindex $first 1]
  dict set result launch_clock $launch_clock
  dict set result capture_clock $capture_clock
  dict set result clock_to_output $clock_to_output
  dict set result arrival [tcl::mathfunc::min {*}$arrivals]
  dict set result driver_arrival [expr {[llength $driver_arrivals] ? [tcl::mathfunc::min {*}$driver_arrivals] : ""}]
  dict set result hold [worst_hold [dict get $::bus_pins "$tile $port"]]
  return $result
}

proc spread {launch capture} {
  if {"-" in [list [lindex $launch 1] [lindex $capture 1]]} {
    return -
  }
  format %.1f [expr {[lindex $capture 1] - [lindex $launch 1]}]
}

proc least {values} {
  expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "-"}
}

set input_ports {}
set output_ports {}
dict for {port direction} $bus_direction {
  if {$port eq "clk"} {
    continue
  }
  if {$direction eq "input"} {
    lappend input_ports $port
  } else {
    lappend output_ports $port
  }
}
foreach family {rst evb_* cfg_* hist_old_* grow_start grow_stop disp_load disp_req flag_*_in scan_in scan_en} {
  if {![llength [lsearch -all -inline -glob $input_ports $family]]} {
    error "no tile input matches $family"
  }
}

proc numeric {value} {
  expr {$value eq "" ? "none" : [format %.1f $value]}
}

proc kinds {text} {
  expr {$text eq "" ? "none" : $text}
}

# one copy's figures added to the group's over all copies
proc gather {all result} {
  foreach key {launcher capture} {
    foreach kind [split [dict get $result $key] +] {
      if {$kind ni [dict get $all ${key}s]} {
        dict lappend all ${key}s $kind
      }
    }
  }
  foreach key {launch_clock capture_clock clock_to_output} {
    dict set all $key [concat [dict get $all $key] [dict get $result $key]]
  }
  if {[dict get $result hold] ne ""} {
    dict lappend all hold [dict get $result hold]
  }
  return $all
}

proc group_start {} {
  dict create launchers {} captures {} launch_clock {} capture_clock {} clock_to_output {} \
    delay_reference {} delay_mean {} hold {} untimed 0 unloaded 0 bits 0
}

# tile inputs. The minimum input delay that the top guarantees counts from the
# early arrival at the tile's reference flop, because the tile's hold check adds
# its -min input delay to that arrival.
set hold_floor 10.0
set aim_limit {}
set pairs {}
foreach port [lsort $input_ports] {
  set all [group_start]
  foreach tile $tiles {
    set result [measure $tile $port input]
    foreach key {bits untimed unloaded} {
      dict incr all $key [dict get $result $key]
    }
    if {![dict exists $result arrival]} {
      figure input $port $tile bits [dict get $result bits] untimed [dict get $result untimed] unloaded [dict get $result unloaded]
      continue
    }
    set arrival [dict get $result arrival]
    set delay_reference [expr {$arrival - [dict get $tile_clock $tile reference_early]}]
    set delay_mean [expr {$arrival - [dict get $tile_clock $tile mean]}]
    figure input $port $tile bits [dict get $result bits] untimed [dict get $result untimed] \
      unloaded [dict get $result unloaded] launcher [dict get $result launcher] \
      launchers [dict get $result launchers] first [dict get $result first] capture [dict get $result capture] \
      sources [expr {[llength [dict get $result sources]] ? [join [dict get $result sources] ,] : "-"}] \
      clock_to_output [least [dict get $result clock_to_output]] \
      launch_clock [join [stats [dict get $result launch_clock]] /] \
      capture_clock [join [stats [dict get $result capture_clock]] /] \
      driver_arrival [numeric [dict get $result driver_arrival]] arrival [numeric $arrival] \
      delay_reference [numeric $delay_reference] delay_mean [numeric $delay_mean] hold [numeric [dict get $result hold]]
    set all [gather $all $result]
    dict lappend all delay_reference $delay_reference
    dict lappend all delay_mean $delay_mean
    foreach source [dict get $result sources] {
      dict set pairs [lsort [list $source $tile]] 1
    }
  }
  set launch [stats [dict get $all launch_clock]]
  set capture [stats [dict get $all capture_clock]]
  figure input_all $port bits [dict get $all bits] untimed [dict get $all untimed] unloaded [dict get $all unloaded] \
    launcher [kinds [join [lsort [dict get $all launchers]] +]] capture [kinds [join [lsort [dict get $all captures]] +]] \
    clock_to_output [least [dict get $all clock_to_output]] \
    launch_clock [join $launch /] capture_clock [join $capture /] spread [spread $launch $capture] \
    delay_reference [least [dict get $all delay_reference]] delay_mean [least [dict get $all delay_mean]] \
    hold [least [dict get $all hold]]

  # the top's registers can move earlier by what hold leaves above the floor
  # on every input that the top launches
  set top_launched [expr {![llength [lsearch -all -inline -not -regexp [dict get $all launchers] {^(top_flop|sram|chip_port)$}]]}]
  if {[llength [dict get $all hold]] && $top_launched} {
    set room [expr {[tcl::mathfunc::min {*}[dict get $all hold]] - $hold_floor}]
    if {$aim_limit eq "" || $room < [lindex $aim_limit 0]} {
      set aim_limit [list $room $port]
    }
  }
}
if {$aim_limit eq ""} {
  error "no tile input is launched at the top"
}
figure aim_earlier [format %.1f [lindex $aim_limit 0]] group [lindex $aim_limit 1] floor $hold_floor

# tile outputs to the top's registers and to neighbouring tiles
foreach port [lsort $output_ports] {
  set all [group_start]
  foreach tile $tiles {
    set result [measure $tile $port output]
    foreach key {bits untimed unloaded} {
      dict incr all $key [dict get $result $key]
    }
    if {![dict exists $result arrival]} {
      figure output $port $tile bits [dict get $result bits] untimed [dict get $result untimed] unloaded [dict get $result unloaded]
      continue
    }
    figure output $port $tile bits [dict get $result bits] untimed [dict get $result untimed] \
      unloaded [dict get $result unloaded] launcher [dict get $result launcher] \
      first [dict get $result first] capture [dict get $result capture] \
      clock_to_output [least [dict get $result clock_to_output]] \
      launch_clock [join [stats [dict get $result launch_clock]] /] \
      capture_clock [join [stats [dict get $result capture_clock]] /] \
      arrival [numeric [dict get $result arrival]] hold [numeric [dict get $result hold]]
    set all [gather $all $result]
  }
  set launch [stats [dict get $all launch_clock]]
  set capture [stats [dict get $all capture_clock]]
  figure output_all $port bits [dict get $all bits] untimed [dict get $all untimed] unloaded [dict get $all unloaded] \
    launcher [kinds [join [lsort [dict get $all launchers]] +]] capture [kinds [join [lsort [dict get $all captures]] +]] \
    launch_clock [join $launch /] capture_clock [join $capture /] spread [spread $launch $capture] \
    hold [least [dict get $all hold]]
}

# clocks of the tiles that exchange flags
set pin_early {}
set means {}
foreach tile $tiles {
  lappend pin_early [dict get $tile_clock $tile pin_early]
  lappend means [dict get $tile_clock $tile mean]
}
figure tiles_clock_pin_early [join [stats $pin_early] /] spread [format %.1f [expr {[tcl::mathfunc::max {*}$pin_early] - [tcl::mathfunc::min {*}$pin_early]}]]
figure tiles_mean [join [stats $means] /] spread [format %.1f [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
foreach pair [lsort [dict keys $pairs]] {
  lassign $pair first second
  figure neighbours $first $second \
    clock_pin_early [format %.1f [expr {[dict get $tile_clock $second pin_early] - [dict get $tile_clock $first pin_early]}]] \
    mean [format %.1f [expr {[dict get $tile_clock $second mean] - [dict get $tile_clock $first mean]}]]
}

figure complete
close $results
