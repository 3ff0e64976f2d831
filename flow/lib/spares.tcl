# spare cells for metal-only changes of function, in groups fixed after the
# first global placement; every spare is named spare_<group>_<cell>, a prefix
# that the chain stitch, the ECO stage and the SLVT swaps know

# cells of a group by row: gates below, the two flops and the tie above
set ::spare_gates {
  nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1
  inv_0 INVx1 inv_1 INVx1 inv_2 INVx1 aoi22 AOI22x1 oai22 OAI22x1
  xnor2 XNOR2x2 buf_0 BUFx2 buf_1 BUFx2
}

# the flavour of most combinational cells, since a metal-only change cannot
# move a spare to another implant later
proc spare_gate_flavour {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} {
      continue
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  set best ""
  dict for {flavour count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $flavour
    }
  }
  puts "spares: combinational cells by flavour: $counts"
  return $best
}

# the chains' own flop: the scan flop master that most flops have
proc spare_flop_master {} {
  set counts [dict create]
  foreach flop [scan_flops] {
    dict incr counts [[$flop getMaster] getName]
  }
  set best ""
  dict for {name count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $name
    }
  }
  if {$best eq ""} {
    error "spares: no scan flop to copy"
  }
  return $best
}

# boxes that a group must not overlap, in dbu: fixed cells and macros with
# their halos, and the given keep-outs in um
proc spare_blocked {keepouts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach keepout $keepouts {
    lappend boxes [lmap value $keepout {expr {round($value * $dbu)}}]
  }
  return $boxes
}

# the free spans of x, in dbu, between lower and upper over the given boxes
proc spare_free_spans {lower upper boxes} {
  set spans [list [list $lower $upper]]
  foreach box $boxes {
    lassign $box x0 - x1 -
    set next {}
    foreach span $spans {
      lassign $span a b
      if {$x1 <= $a || $x0 >= $b} {
        lappend next $span
        continue
      }
      if {$x0 > $a} {
        lappend next [list $a $x0]
      }
      if {$x1 < $b} {
        lappend next [list $x1 $b]
      }
    }
    set spans $next
  }
  return $spans
}

# lower left corner, in dbu, of the free place for a group of the given width
# in dbu and two rows nearest to x y in um, within reach um, with its rows
proc spare_place {x y width boxes reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target_x [expr {round($x * $dbu)}]
  set target_y [expr {round($y * $dbu)}]
  set reach [expr {round($reach * $dbu)}]

  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {abs($row_y - $target_y) <= $reach + 2 * [[$row getSite] getHeight]} {
      lappend rows $row
    }
  }

  set best ""
  foreach row $rows {
    set site [$row getSite]
    set site_width [$site getWidth]
    set height [$site getHeight]
    lassign [$row getOrigin] row_x row_y
    set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]

    # the row above, over the same sites
    set above ""
    foreach other $rows {
      lassign [$other getOrigin] other_x other_y
      set other_end [expr {$other_x + [$other getSiteCount] * $site_width}]
      if {$other_y == $row_y + $height && $other_x < $row_end && $other_end > $row_x} {
        set above $other
        break
      }
    }
    if {$above eq ""} {
      continue
    }
    lassign [$above getOrigin] above_x
    set above_end [expr {$above_x + [$above getSiteCount] * $site_width}]
    set lower [expr {max($row_x, $above_x)}]
    set upper [expr {min($row_end, $above_end)}]

    set near {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 < $row_y + 2 * $height && $y1 > $row_y && $x1 > $target_x - $reach - $width && $x0 < $target_x + $reach + $width} {
        lappend near $box
      }
    }
    set centre_y [expr {$row_y + $height}]
    foreach span [spare_free_spans $lower $upper $near] {
      lassign $span a b
      set first [expr {$row_x + int(ceil(($a - $row_x) / double($site_width))) * $site_width}]
      set last [expr {$row_x + int(floor(($b - $width - $row_x) / double($site_width))) * $site_width}]
      if {$last < $first} {
        continue
      }
      set wanted [expr {$row_x + round(($target_x - $width / 2.0 - $row_x) / double($site_width)) * $site_width}]
      set left [expr {min($last, max($first, $wanted))}]
      set distance [expr {hypot($left + $width / 2.0 - $target_x, $centre_y - $target_y)}]
      if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $left $row_y $row $above]
      }
    }
  }
  return $best
}

# one cell of a group, fixed at x in dbu on a row, its supplies joined here
# because global_connect skips dont_touch cells
proc spare_cell {name master x row} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "spares: $name could not be created"
  }
  lassign [$row getOrigin] - y
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbIntProperty_create $inst spare_x $x
  odb::dbIntProperty_create $inst spare_y $y
  foreach pin {VDD VSS} {
    [$inst findITerm $pin] connect [$block findNet $pin]
  }
  return $inst
}

# groups at the given points {label x y} in um, each within reach um of its
# point; flops clocked by clock_net, D and every gate input on the group's tie
proc place_spare_groups {points keepouts reach clock_name report} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [$block findNet $clock_name]
  if {$clock_net eq "NULL"} {
    error "spares: no clock net $clock_name"
  }

  set flavour [spare_gate_flavour]
  set flop_master [$db findMaster [spare_flop_master]]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_$flavour]
  set gate_masters {}
  set gate_width 0
  foreach {cell base} $::spare_gates {
    set master [$db findMaster ${base}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "spares: no master ${base}_ASAP7_75t_$flavour"
    }
    lappend gate_masters $cell $master
    incr gate_width [$master getWidth]
  }
  set upper_width [expr {2 * [$flop_master getWidth] + [$tie_master getWidth]}]
  set width [expr {max($gate_width, $upper_width)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  puts [format "spares: gates %s, flops %s, group %.3f x %.3f um" $flavour [$flop_master getName] \
    [expr {$width / double($dbu)}] [expr {2 * $row_height / double($dbu)}]]

  set boxes [spare_blocked $keepouts]
  set out [open $report w]
  set made 0
  foreach point $points {
    lassign $point label x y
    set place [spare_place $x $y $width $boxes $reach]
    if {$place eq ""} {
      puts $out [format "%-8s %8.3f %8.3f  no free place within %.1f um" $label $x $y $reach]
      puts "spares: group $label at $x $y has no free place within $reach um"
      continue
    }
    lassign $place distance left row_y lower upper
    set prefix spare_$label

    set tie [spare_cell ${prefix}_tie $tie_master $left $upper]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low

    set cell_x $left
    foreach {cell master} $gate_masters {
      set inst [spare_cell ${prefix}_$cell $master $cell_x $lower]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      $inst setDoNotTouch 1
      incr cell_x [$master getWidth]
    }

    set cell_x [expr {$left + [$tie_master getWidth]}]
    foreach cell {flop_0 flop_1} {
      set inst [spare_cell ${prefix}_$cell $flop_master $cell_x $upper]
      [$inst findITerm D] connect $low
      [$inst findITerm CLK] connect $clock_net
      incr cell_x [$flop_master getWidth]
    }
    $tie setDoNotTouch 1
    $low setDoNotTouch 1

    lappend boxes [list $left $row_y [expr {$left + $width}] [expr {$row_y + 2 * $row_height}]]
    puts $out [format "%-8s %8.3f %8.3f  placed at %8.3f %8.3f, %.2f um from its point" $label $x $y \
      [expr {$left / double($dbu)}] [expr {$row_y / double($dbu)}] [expr {$distance / $dbu}]]
    incr made
  }
  close $out
  odb::dbIntProperty_create $block spare_groups [llength $points]
  puts "spares: $made of [llength $points] groups placed"
  return $made
}

# spare flops stay off the clock while the tree is built, so that the tree and
# its balance are those of the level's own registers: spread over the whole
# core, they had pulled the ungated tree out to every group
proc release_spare_clocks {} {
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_flop_* [$inst getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
      $clock disconnect
      incr released
    }
  }
  puts "spares: $released spare flops off the clock while the tree is built"
}

# points at most step apart along a path of points, ends left out
proc spare_path_points {path step} {
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + hypot([lindex $to 0] - [lindex $from 0], [lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {int(ceil($length / $step))}]
  set points {}
  for {set index 1} {$index < $count} {incr index} {
    set wanted [expr {$length * $index / $count}]
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
      set leg [expr {hypot([lindex $to 0] - [lindex $from 0], [lindex $to 1] - [lindex $from 1])}]
      if {$wanted <= $leg} {
        set share [expr {$leg > 0 ? $wanted / $leg : 0.0}]
        lappend points [list [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $share}] \
          [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $share}]]
        break
      }
      set wanted [expr {$wanted - $leg}]
    }
  }
  return $points
}

# each group's spare flops then join the leaf net of the ungated tree below
# root_name whose nearest register lies nearest to them; the walk goes through
# buffers and inverters only, never through a clock gate. Where that register
# lies farther than repeat um, the wire to the group gets clock buffers at most
# repeat um apart: a 118 um leaf wire left unbuffered at the top gave the
# spare flops a clock slew of 275 ps. A group outside the band {low high} of
# y in um, where the registers are, is reached along the nearest of the
# corridors (x in um) that run clear of the macros, from the register nearest
# to the corridor's end at the band
proc hang_spare_clocks {root_name {repeat 0} {corridors {}} {band {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "spares: no clock net $root_name"
  }

  set sinks {}
  set queue [list $root]
  set seen [dict create [$root getName] 1]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock] || [string match ICG* $name]} {
        continue
      }
      if {[$master isSequential]} {
        lappend sinks [concat [inst_centre $inst] [list $net]]
        continue
      }
      if {[regexp {^(BUF|INV)} $name]} {
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend queue $next
          }
        }
      }
    }
  }
  if {![llength $sinks]} {
    error "spares: no register on the ungated tree of $root_name"
  }

  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_flop_[01]$} [$inst getName] -> label] && [[$inst findITerm CLK] getNet] eq "NULL"} {
      dict lappend groups $label $inst
    }
  }
  set master [$db findMaster BUFx4_ASAP7_75t_L]
  set hung 0
  set buffers 0
  set farthest 0.0
  dict for {label flops} $groups {
    set nearest {}
    foreach flop $flops {
      lassign [inst_centre $flop] x y
      set best ""
      foreach sink $sinks {
        lassign $sink sink_x sink_y net
        set distance [expr {hypot($sink_x - $x, $sink_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net $sink_x $sink_y]
        }
      }
      lappend nearest $best
      set farthest [expr {max($farthest, [lindex $best 0] / double($dbu))}]
    }
    lassign [lindex $nearest 0] distance net sink_x sink_y
    if {$repeat <= 0 || $distance <= $repeat * $dbu} {
      foreach flop $flops best $nearest {
        [$flop findITerm CLK] connect [lindex $best 1]
        incr hung
      }
      continue
    }

    # the path from the register to the group, in dbu
    set path [list [list $sink_x $sink_y] [list $x $y]]
    if {[llength $band] == 2 && [llength $corridors]} {
      lassign [lmap value $band {expr {round($value * $dbu)}}] low high
      if {$y < $low || $y > $high} {
        set corridor [lindex $corridors 0]
        foreach candidate $corridors {
          if {abs($candidate * $dbu - $x) < abs($corridor * $dbu - $x)} {
            set corridor $candidate
          }
        }
        set corridor [expr {round($corridor * $dbu)}]
        set edge [expr {$y < $low ? $low : $high}]
        set best ""
        foreach sink $sinks {
          lassign $sink candidate_x candidate_y candidate_net
          set gap [expr {hypot($candidate_x - $corridor, $candidate_y - $edge)}]
          if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $candidate_net $candidate_x $candidate_y]
          }
        }
        lassign $best - net sink_x sink_y
        set path [list [list $sink_x $sink_y] [list $corridor $edge] [list $corridor $y] [list $x $y]]
      }
    }
    set points [spare_path_points $path [expr {$repeat * $dbu}]]

    # buffers along the path
    set step 0
    foreach point $points {
      incr step
      lassign $point point_x point_y
      set name clk_spare_${label}_$step
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach pin {VDD VSS} {
        [$buffer findITerm $pin] connect [$block findNet $pin]
      }
      $buffer setLocation [expr {round($point_x) - [$master getWidth] / 2}] [expr {round($point_y) - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set net $output
      incr buffers
    }
    foreach flop $flops {
      [$flop findITerm CLK] connect $net
      incr hung
    }
  }
  puts [format "spares: %d spare flops hung on the ungated tree of %s, the farthest %.1f um from a register of its net, with %d clock buffers" \
    $hung $root_name $farthest $buffers]
}

proc spare_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# a far group's clock chain, hung on a leaf, reaches its flops later than that
# leaf's registers by the chain's own delay: hung so in release build 9, the
# top's far spare flops made the flat skew 134.1 ps. The chain's first buffer is
# moved up the tree a level at a time, to beside the driver of the net it takes,
# while the flops stay more than tolerance ps after those registers, and the
# level that comes nearest is kept. Left where it stood, the buffer hung a long
# wire on each upper net, which delayed every register below it and took 888
# hold buffers after the top's tree. A chain of one buffer keeps that buffer
# beside its flops and gets a new first buffer, clk_spare_<label>_0, to move:
# moved itself, it left a 70 um wire on the flops' clock pins and a slew of
# 71.6 ps there (top run 31). This needs the level's arrival proc and
# propagated clocks
proc lift_spare_clocks {tolerance} {
  set block [ord::get_db_block]
  set lifted 0
  set added 0
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![regexp {^clk_spare_(.+)_1$} [$inst getName] -> label]} {
      continue
    }
    set input [$inst findITerm A]
    set leaf [$input getNet]
    if {$leaf eq "NULL"} {
      continue
    }
    set last [expr {[$block findInst clk_spare_${label}_2] eq "NULL"}]
    if {$last} {
      set master [$inst getMaster]
      set name clk_spare_${label}_0
      set first [odb::dbInst_create $block $master $name]
      set between [odb::dbNet_create $block ${name}_net]
      $between setSigType CLOCK
      $input disconnect
      $input connect $between
      [$first findITerm A] connect $leaf
      [$first findITerm Y] connect $between
      foreach pin {VDD VSS} {
        [$first findITerm $pin] connect [$block findNet $pin]
      }
      $first setLocation {*}[$inst getLocation]
      $first setPlacementStatus PLACED
      estimate_parasitics -placement
      set inst $first
      set input [$inst findITerm A]
      incr added
    }
    set registers {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && ![string match spare_* [[$iterm getInst] getName]]} {
        lappend registers $iterm
      }
    }
    set clock [[$block findInst spare_${label}_flop_0] findITerm CLK]
    if {![llength $registers] || $clock eq "NULL"} {
      continue
    }
    set target 0.0
    foreach iterm $registers {
      set target [expr {$target + [arrival $iterm]}]
    }
    set target [expr {$target / [llength $registers]}]

    set net $leaf
    set best [list [expr {abs([arrival $clock] - $target)}] $leaf [$inst getLocation]]
    while {[arrival $clock] - $target > $tolerance} {
      set driver [spare_net_driver $net]
      if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set above [[[$driver getInst] findITerm A] getNet]
      set source [spare_net_driver $above]
      if {$above eq "NULL" || [$above isDoNotTouch] || $source eq "NULL"} {
        break
      }
      $input disconnect
      $input connect $above
      $inst setLocation {*}[[$source getInst] getLocation]
      estimate_parasitics -placement
      set net $above
      set gap [expr {abs([arrival $clock] - $target)}]
      if {$gap < [lindex $best 0]} {
        set best [list $gap $net [$inst getLocation]]
      }
    }
    if {[$input getNet] ne [lindex $best 1]} {
      $input disconnect
      $input connect [lindex $best 1]
      $inst setLocation {*}[lindex $best 2]
      estimate_parasitics -placement
    }
    if {[lindex $best 1] ne $leaf} {
      incr lifted
    } elseif {$last} {
      # not moved: the new first buffer only added delay
      set output [[$inst findITerm Y] getNet]
      set kept [$block findInst clk_spare_${label}_1]
      [$kept findITerm A] disconnect
      [$kept findITerm A] connect $leaf
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr added -1
      estimate_parasitics -placement
    }
    set worst [expr {max($worst, [arrival $clock] - $target)}]
  }
  puts [format "spares: %d far clock chains moved up the tree, %d of them of one buffer with a new first buffer, the latest spare flop %.1f ps after its leaf's registers" \
    $lifted $added $worst]
}

# each group's two flops go into the chain after the ungated chain flop nearest
# to them, between it and its successor, once the timing-driven placement is
# done
proc splice_spare_flops {clock_name report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # ungated chain flops, with their successor on the chain
  set links {}
  foreach flop [scan_flops] {
    if {[string match spare_* [$flop getName]]} {
      continue
    }
    set clock [[$flop findITerm CLK] getNet]
    set output [[$flop findITerm QN] getNet]
    if {$clock eq "NULL" || [$clock getName] ne $clock_name || $output eq "NULL"} {
      continue
    }
    set next {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend next $iterm
      }
    }
    foreach bterm [$output getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend next $bterm
      }
    }
    if {[llength $next] == 1} {
      lappend links [concat [inst_centre $flop] [list $flop [lindex $next 0]]]
    }
  }
  if {![llength $links]} {
    error "spares: no ungated chain flop on $clock_name"
  }

  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_flop_([01])$} [$inst getName] -> label index]} {
      dict set groups $label $index $inst
    }
  }
  set out [open $report w]
  set used [dict create]
  set farthest 0.0
  dict for {label flops} $groups {
    set first [dict get $flops 0]
    set second [dict get $flops 1]
    lassign [inst_centre $first] x y
    set best ""
    foreach link $links {
      lassign $link link_x link_y flop next
      if {[dict exists $used [$flop getName]]} {
        continue
      }
      set distance [expr {hypot($link_x - $x, $link_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $flop $next]
      }
    }
    lassign $best distance flop next
    dict set used [$flop getName] 1

    # flop -> first -> second -> what followed flop
    set output [[$flop findITerm QN] getNet]
    set enable [[$flop findITerm SE] getNet]
    set middle [odb::dbNet_create $block spare_${label}_chain]
    set after [odb::dbNet_create $block spare_${label}_chain_out]
    foreach inst [list $first $second] {
      [$inst findITerm SE] connect $enable
    }
    [$first findITerm SI] connect $output
    [$first findITerm QN] connect $middle
    [$second findITerm SI] connect $middle
    [$second findITerm QN] connect $after
    $next disconnect
    $next connect $after
    set farthest [expr {max($farthest, $distance / double($dbu))}]
    puts $out [format "%-8s after %s, %.1f um away" $label [$flop getName] [expr {$distance / double($dbu)}]]
  }
  close $out
  puts [format "spares: %d pairs of spare flops spliced into the chains, the farthest %.1f um from the flop before them" \
    [dict size $groups] $farthest]
}
