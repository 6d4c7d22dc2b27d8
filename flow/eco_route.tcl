# CELL AND NET STATE
proc eco_cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc eco_net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names [lmap iterm [$net getITerms] { $iterm getName }]
    lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# LEGALIZATION
# Cells whose master, place or orientation differ from the state given are placed legally, and every
# other placed cell is locked meanwhile, so that no unchanged cell moves
proc eco_legalize {block cells_before} {
  set status {}
  set locked 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set status $name [$inst getPlacementStatus]
    if {![dict exists $cells_before $name]} continue
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $cells_before $name] ne $now} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} { $inst setPlacementStatus [dict get $status $name] }
  }
  check_placement -verbose
  global_connect
  return $locked
}

# NETS TO ROUTE
# A net is routed again when its pins differ from before, when it is new, or when one of its cells
# was added, resized or moved
proc eco_changed_nets {block cells_before pins_before} {
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
      dict set changed_cells $name 1
    }
  }
  set nets {}
  dict for {name pins} [eco_net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend nets $name
      continue
    }
    foreach pin $pins {
      set cell [join [lrange [split $pin /] 0 end-1] /]
      if {[dict exists $changed_cells $cell]} {
        lappend nets $name
        break
      }
    }
  }
  return [list [dict size $changed_cells] $nets]
}

# WIRE ENDS ON TILE EDGES
# The detailed router works in tiles of 7 by 7 gcells. A wire of the full route can end exactly on a
# tile edge over a flop pin's M2 shape while every access point of the pin lies in the neighbouring
# tile. A later run that keeps the wire finds the pin in the tile beyond the edge, with no access point
# there, and stops with DRT-1231. The nets with a wire point on a gcell line over one of their own pin
# shapes are therefore routed again as well.
proc eco_tile_edge_nets {block skip} {
  set grid [$block getGCellGrid]
  set lines_x {}
  set lines_y {}
  foreach x [$grid getGridX] { dict set lines_x $x 1 }
  foreach y [$grid getGridY] { dict set lines_y $y 1 }
  set decoder [odb::dbWireDecoder]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set points {}
    set layer ""
    set point {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH} {
        set layer [[$decoder getLayer] getName]
      } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        set point [lrange [$wire getCoord [$decoder getJunctionValue]] 0 1]
        lappend points [list {*}$point $layer]
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        lappend points [list {*}$point $layer]
      } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        lappend points [list {*}$point $bottom] [list {*}$point $top]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
    }
    set edge_points [lmap item $points {
      lassign $item x y
      if {![dict exists $lines_x $x] && ![dict exists $lines_y $y]} continue
      set item
    }]
    if {![llength $edge_points]} continue
    set hit 0
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isCore]} continue
      foreach shape [$iterm getGeometries] {
        lassign $shape shape_layer box
        set name [$shape_layer getName]
        foreach item $edge_points {
          lassign $item x y layer
          if {$layer eq $name && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set hit 1
            break
          }
        }
        if {$hit} break
      }
      if {$hit} break
    }
    if {$hit} { lappend nets [$net getName] }
  }
  return $nets
}

# ROUTING OF THE CHANGED NETS
proc eco_remove_wires {block nets} {
  set clock_nets 0
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return $clock_nets
}

# The global router routes exactly the nets without a wire, and the detailed router keeps every other
# wire as it stands. Its first pass still visits every tile of the block.
proc eco_route {drc_report} {
  set_global_routing_layer_adjustment M2 0.25
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4 0.15
  set_global_routing_layer_adjustment M5 0.15
  set_global_routing_layer_adjustment M6 0.15
  set_global_routing_layer_adjustment M7 0.10
  global_route -congestion_iterations 30 -verbose
  detailed_route -output_drc $drc_report -droute_end_iter 6 -verbose 1
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $markers
}
