# both levels linked flat from their netlists, since a Liberty view of the tile
# would hide its paths; each tile copy takes the tile's parasitics by its path.
# Returns the tile instances in order, each name with its cell: the names hold
# brackets, so a tile is kept as an object, not a pattern
proc flat_design {liberty tile_netlist top_netlist top_spef tile_spef} {
  foreach file $liberty {
    read_liberty $file
  }
  set_cmd_units -time ps -capacitance fF
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design crd_top

  set found {}
  foreach cell [get_cells -filter "ref_name == crd_tile" *] {
    dict set found [get_full_name $cell] $cell
  }
  if {![dict size $found]} {
    error "no crd_tile instance at the top"
  }
  set tile_cell {}
  foreach tile [lsort -dictionary [dict keys $found]] {
    set cell [dict get $found $tile]
    if {![get_property $cell is_hierarchical]} {
      error "$tile is linked as a leaf cell, not from the tile netlist"
    }
    dict set tile_cell $tile $cell
  }

  if {$top_spef ne ""} {
    read_spef $top_spef
    foreach tile [dict keys $tile_cell] {
      read_spef -path $tile $tile_spef
    }
  }
  return $tile_cell
}
