# Kept wires that would stop the patch's detailed route, found before it.
#
# The router stops (DRT-1231) where a kept wire ends on a pin inside a
# worker while none of that pin's access points lies in the worker (see
# top_reroute.tcl). Worker edges lie on lines of the routing grid, so a
# kept wire that ends on such a line inside a pin of its own net loses its
# wire, and the router lays that net again. Both of T15's stops in its first
# patch round were of this kind.
proc pin_layers {iterm} {
  global pin_layer_cache
  set mterm [$iterm getMTerm]
  set key "[[$mterm getMaster] getName]/[$mterm getName]"
  if {![info exists pin_layer_cache($key)]} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} { lappend layers [$layer getName] }
      }
    }
    set pin_layer_cache($key) [lsort -unique $layers]
  }
  return $pin_layer_cache($key)
}

proc free_pins_at_grid_lines {tag} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs {}
  set ys {}
  foreach x [$grid getGridX] { dict set xs $x 1 }
  foreach y [$grid getGridY] { dict set ys $y 1 }
  if {![dict size $xs] || ![dict size $ys]} {
    error "$tag: the database has no routing grid"
  }
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set freed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set points {}
    set vias {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      set point [$path cget -point]
      lappend points [$point getX] [$point getY] [[$path cget -layer] getName]
      while {[$iterator getNextShape $shape]} {
        set point [$shape cget -point]
        if {[[$shape cget -shape] isVia]} {
          dict set vias "[$point getX] [$point getY]" 1
        } else {
          lappend points [$point getX] [$point getY] [[$shape cget -layer] getName]
        }
      }
    }
    set hit 0
    foreach {x y layer} $points {
      if {![dict exists $xs $x] && ![dict exists $ys $y]} continue
      if {[dict exists $vias "$x $y"]} continue
      foreach iterm [$net getITerms] {
        if {[lsearch -exact [pin_layers $iterm] $layer] < 0} continue
        set box [$iterm getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set hit 1
          break
        }
      }
      if {$hit} break
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      incr freed
    }
  }
  puts "$tag: wires of $freed nets that end without a via on a routing grid line inside one of their pins removed"
  return $freed
}

