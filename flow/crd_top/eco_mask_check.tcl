# the router's own check over the area of the new wires, on the database with
# every wire regular again: the first pass held the other wires as fixed metal,
# against which the router keeps no corner spacing rule. Where a new wire and a
# held one violate a rule, the next pass repairs the spot with both as ordinary
# routed nets (flow/crd_top/eco_mask_route.py)
set folder $::env(ECO_DIR)
read_db $::env(ECO_OUTPUT)
set block [ord::get_db_block]

set file [open $folder/changed_nets.txt]
set changed [split [string trim [read $file]] "\n"]
close $file
# held nets routed again in full, or changed by a repair, carry new wires too
set extra {}
foreach name {rerouted_nets repaired_nets} {
  if {[file exists $folder/$name.txt]} {
    set file [open $folder/$name.txt]
    lappend extra {*}[split [string trim [read $file]] "\n"]
    close $file
  }
}
set extra [lsort -unique $extra]
set routed [concat $changed $extra]

# the area: the pins of every routed net, with a margin for the wires
set box ""
foreach name $routed {
  foreach iterm [[$block findNet $name] getITerms] {
    set bounds [[$iterm getInst] getBBox]
    if {$box eq ""} {
      set box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$bounds xMin])}] [expr {min($y0, [$bounds yMin])}] \
        [expr {max($x1, [$bounds xMax])}] [expr {max($y1, [$bounds yMax])}]]
    }
  }
}
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
lassign $box x0 y0 x1 y1
set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

set_thread_count $::env(ECO_THREADS)
drt::check_drc -box $box -output_file $folder/eco_check_drc.rpt -marker_name eco

# violations name their nets on srcs lines and their spot on the next line
set found {}
set among 0
set nets {}
set dbu [$block getDbUnitsPerMicron]
# a spot's box reaches this far past the marker, so that a blockage there
# keeps the new wire's corner clear of a clock wire's
set bloat [expr {round(0.04 * $dbu)}]
set file [open $folder/eco_check_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set nets {}
    foreach source $sources {
      if {[string match net:* $source]} {
        lappend nets [string range $source 4 end]
      }
    }
    continue
  }
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    continue
  }
  set new [lmap name $nets {expr {$name in $routed ? $name : [continue]}}]
  if {![llength $new]} {
    continue
  }
  set spot [format "%s %d %d %d %d" $layer [expr {round($x0 * $dbu) - $bloat}] [expr {round($y0 * $dbu) - $bloat}] \
    [expr {round($x1 * $dbu) + $bloat}] [expr {round($y1 * $dbu) + $bloat}]]
  if {[llength $new] == [llength $nets]} {
    # one net's own shapes: not a fault between wires
    if {[llength [lsort -unique $nets]] < 2} {
      incr among
      continue
    }
    # two new nets: the spot names the one to hold in the next pass, a held
    # net routed again if there is one
    set hold [lindex $nets 0]
    foreach name $nets {
      if {$name in $extra} {
        set hold $name
      }
    }
    lappend found "$hold $spot"
    continue
  }
  foreach name $nets {
    if {$name ni $routed} {
      lappend found "$name $spot"
    }
  }
}
close $file

if {$among} {
  puts "eco check: note: $among violations lie within one routed net, see $folder/eco_check_drc.rpt"
}
# the next pass repairs the spots from this database, every wire kept
if {[llength $found]} {
  set file [open $folder/repair_spots.txt w]
  puts $file [join $found "\n"]
  close $file
  write_db $folder/pass_target.odb
  write_def $folder/pass_input.def
  set held [lsort -unique [lmap spot $found {lindex $spot 0}]]
  puts "eco check: [llength $found] violations between new wires and others; the next pass repairs them with [join $held { }]"
  exit 3
}
file delete $folder/repair_spots.txt
puts "eco check: no violation between a new wire and another net"
