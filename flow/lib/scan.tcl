# the scan twin of a plain rising-edge flop, same drive and threshold voltage
proc scan_master_name {name} {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_scan_master {name} {
  return [regexp {^SDFHx[0-9]+_ASAP7_75t_[A-Z]+$} $name]
}

# SDFH has only QN, as DFFHQN has, so the swap keeps the function and the chains
# invert. no ASAP7 scan flop has an asynchronous reset, so any other flop stops here.
proc swap_scan_flops {{unscanned {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isSequential] || [$master isBlock] || [is_scan_master $name] || [string match ICG* $name]} {
      continue
    }
    if {[lsearch -exact $unscanned [$inst getName]] >= 0} {
      continue
    }
    set scan_name [scan_master_name $name]
    set scan_master [$db findMaster $scan_name]
    if {$scan_name eq "" || $scan_master eq "NULL"} {
      lappend refused "[$inst getName] ($name)"
      continue
    }
    replace_master $inst $scan_master
    incr swapped
  }
  if {[llength $refused]} {
    error "scan: no scan twin for [llength $refused] flops, first [lrange $refused 0 4]"
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# swapMaster refuses masters with more pins, so the instance is made again
# under its own name, with its nets and its place
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan: [$master getName] has no pin $pin for $name"
    }
    $iterm connect $net
  }
  if {$status ni {NONE UNPLACED}} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  return $inst
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_master [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the net on an output pin, made if the pin drives nothing yet
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

# up and down lanes of about lane_width, an even number of them, so that each
# chain starts and ends at the south end of its strip
proc lane_order {flops lane_width} {
  set xs {}
  foreach flop $flops {
    lappend xs [lindex [inst_centre $flop] 0]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set lanes [expr {max(2, 2 * round(($x_max - $x_min) / (2.0 * $lane_width)))}]
  set width [expr {max(1.0, ($x_max - $x_min + 1) / double($lanes))}]

  set keyed {}
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    set lane [expr {min($lanes - 1, int(($x - $x_min) / $width))}]
    set key [expr {$lane % 2 ? -$y : $y}]
    lappend keyed [list $lane $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# the clock branch of a flop: the clock gate that drives its clock pin, or the
# clock net itself for an ungated flop
proc clock_branch {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# a strip's flops branch by branch, each branch in its own lanes and the
# branches west to east. hold on a scan link between two branches is checked
# with the derate on the whole clock path below the split, which cost a hold
# buffer on most such links when the branches were interleaved; lanes are
# widened for a sparse branch so that its walk stays short
proc branch_order {flops lane_width} {
  set branches [dict create]
  foreach flop $flops {
    dict lappend branches [clock_branch $flop] $flop
  }
  set keyed {}
  dict for {branch members} $branches {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex [inst_centre $flop] 0]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set ordered {}
  foreach item [lsort -real -index 0 $keyed] {
    set members [lindex $item 1]
    set width [expr {round($lane_width * sqrt([llength $flops] / double([llength $members])))}]
    lappend ordered {*}[lane_order $members $width]
  }
  return $ordered
}

# one chain per strip of equal count, west to east:
# scan_in[k] -> SI ... QN -> SI ... QN -> scan_out[k], k counted from first
proc stitch_scan_chains {chains limit lane_width report {first 0} {enable_net ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # with SPARE_SPLICE, spare flops join the chains after the timing-driven
  # placement instead (splice_spare_flops)
  set splice [expr {[info exists ::env(SPARE_SPLICE)] && $::env(SPARE_SPLICE)}]
  set flops {}
  foreach flop [scan_flops] {
    if {!$splice || ![string match spare_* [$flop getName]]} {
      lappend flops $flop
    }
  }
  set count [llength $flops]
  set length [expr {int(ceil($count / double($chains)))}]
  if {$count == 0} {
    error "scan: no scan flops to stitch"
  }
  if {$length > $limit} {
    error "scan: $count flops need chains of $length, over the limit of $limit"
  }

  set keyed {}
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    lappend keyed [list $x $y $flop]
  }
  set by_x {}
  foreach item [lsort -real -index 0 [lsort -real -index 1 $keyed]] {
    lappend by_x [lindex $item 2]
  }

  if {$enable_net eq ""} {
    set scan_enable [port_net scan_en]
  } else {
    set scan_enable [$block findNet $enable_net]
    if {$scan_enable eq "NULL"} {
      error "scan: no net $enable_net"
    }
  }
  set out [open $report w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set ordered [branch_order $strip [expr {round($lane_width * $dbu)}]]

    set port [expr {$first + $chain}]
    set previous [port_net "scan_in\[$port\]"]
    foreach flop $ordered {
      [$flop findITerm SE] connect $scan_enable
      [$flop findITerm SI] connect $previous
      set previous [output_net [$flop findITerm QN]]
    }

    set bterm [$block findBTerm "scan_out\[$port\]"]
    if {$bterm eq "NULL"} {
      error "scan: no port scan_out\[$port\]"
    }
    set tied [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    release_tie $tied

    puts $out [format "chain %d %d %s %s" $port [llength $ordered] \
      [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
  }
  close $out
  puts "scan: $count flops in $chains chains of at most $length"
}

# the RTL ties scan_out low; drop the tie cell once nothing else uses it
proc release_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > 1} {
    return
  }
  foreach iterm $iterms {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
}
