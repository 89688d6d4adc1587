# Last top ECO, first session: drive swaps that keep every wire
set corners {SS FF}
set database 6_10_route.odb
source $::env(FLOW_DIR)/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Extraction rewrites the wires in this session's database, so we only
# write the list of swaps here and top_swap_apply.tcl makes them. The SDC
# comes after the parasitics, as in sign-off, because at_mean_arrival
# chooses its reference pin from the arrivals that it finds.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_10_route.spef
foreach scene $corners {
  read_spef -corner $scene $build/6_10_route.spef
}
set ::clock_tree_built 1
read_sdc constraints/parma_tqm.sdc

# A cell swap marks its nets for the global router, which crashes on a
# database loaded without a global route (as in eco.tcl), so the router is
# started on it first. Its routes serve nothing else here.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# A driver is chosen from 300 ps, as the second patch round chose them, and
# a swap aims at 270 ps at the net's loads, as margin for sign-off's own
# extraction. Setup at the cell's inputs and hold at its output keep 5 ps or
# get no worse, and the net that feeds the cell (now with a larger input)
# keeps its loads under the aim or no worse than before.
set select_slew 300.0
set slew_target 270.0
set setup_floor 5.0
set hold_margin 5.0
set_max_transition $select_slew [current_design]

proc summary {when} {
  puts "top_swap: $when"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -scenes SS -format end -digits 1 -group_path_count 5
  report_checks -path_delay min -scenes FF -format end -digits 1 -group_path_count 5
}
summary "before the swaps"

# pins and obstructions of a master, by layer
proc pin_shapes {master} {
  set shapes [dict create]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$mterm getName] [list [$mterm getIoType] $boxes]
  }
  return $shapes
}
proc routing_obstructions {master} {
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $boxes]
}
proc box_inside {inner boxes} {
  lassign $inner layer x0 y0 x1 y1
  foreach box $boxes {
    lassign $box other a0 b0 a1 b1
    if {$other eq $layer && $a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
      return 1
    }
  }
  return 0
}
# new may replace old on a routed database: the same outline and site, the
# same pins in the same directions, each old pin shape inside a shape of the
# same pin on its layer, and no other obstruction on a routing or cut layer
proc covers {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} { return 0 }
  if {[[$old getSite] getName] ne [[$new getSite] getName]} { return 0 }
  set old_pins [pin_shapes $old]
  set new_pins [pin_shapes $new]
  if {[lsort [dict keys $old_pins]] ne [lsort [dict keys $new_pins]]} { return 0 }
  dict for {name pin} $old_pins {
    lassign $pin direction boxes
    lassign [dict get $new_pins $name] new_direction new_boxes
    if {$direction ne $new_direction} { return 0 }
    foreach box $boxes {
      if {![box_inside $box $new_boxes]} { return 0 }
    }
  }
  return [expr {[routing_obstructions $old] eq [routing_obstructions $new]}]
}

# candidates, weakest and slowest first
# Besides a faster threshold voltage, a stronger cell of the same function
# and outline may take over where its pins cover the old pins' shapes, so
# that every via still lands. T13's last four slew pins were station
# inverters (INVxp67) that INVx1 replaces this way.
set vt_order {R L SL}
proc drive_of {token} {
  # xp67 -> 0.67, x1p5 -> 1.5, x2 -> 2
  if {[regexp {^xp(\d+)$} $token -> fraction]} { return "0.$fraction" }
  if {[regexp {^x(\d+)p(\d+)$} $token -> whole fraction]} { return "$whole.$fraction" }
  if {[regexp {^x(\d+)$} $token -> whole]} { return $whole }
  return ""
}
set families [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set pattern {^([A-Z0-9]+?)(x[p0-9]+)([a-z]*)_ASAP7_75t_(R|L|SL)$}
    if {![regexp $pattern [$master getName] -> base token suffix vt]} continue
    set drive [drive_of $token]
    if {$drive eq ""} continue
    dict lappend families $base [list $master $drive [lsearch $vt_order $vt]]
  }
}
proc candidates {master} {
  global families vt_order
  set pattern {^([A-Z0-9]+?)(x[p0-9]+)([a-z]*)_ASAP7_75t_(R|L|SL)$}
  if {![regexp $pattern [$master getName] -> base token suffix vt]} {
    return {}
  }
  set drive [drive_of $token]
  set vt_index [lsearch $vt_order $vt]
  set found {}
  foreach entry [dict get $families $base] {
    lassign $entry other other_drive other_vt
    if {$other eq $master || $other_drive < $drive || $other_vt < $vt_index} continue
    if {![covers $master $other]} continue
    lappend found [list $other [expr {$other_drive * 10 + $other_vt}]]
  }
  set ordered {}
  foreach entry [lsort -real -index 1 $found] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

# Logic and flip-flops off the clock tree may swap. Delay cells keep the
# delay that hold repair chose them for; latches, clock gates and macros
# keep theirs.
proc swappable {iterm} {
  if {$iterm eq "NULL" || $iterm eq ""} { return 0 }
  set master [[$iterm getInst] getMaster]
  if {[regexp {^(DHL|DLL|ICG|HB)} [$master getName]] || [$master getType] ne "CORE"} { return 0 }
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [$net getSigType] ne "CLOCK"}]
}
proc cell_pins {pin direction} {
  return [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==$direction"]
}
proc worst_load_slew {driver} {
  set worst 0.0
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}
proc worst_slack {pins property} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc worst_input_slew {inputs} {
  set worst 0.0
  foreach pin $inputs {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc timing_of {inputs outputs} {
  return [list [worst_slack $inputs slack_max] [worst_slack $outputs slack_min] \
    [worst_slack $inputs slack_min] [worst_input_slew $inputs]]
}
proc keeps_timing {before after} {
  global setup_floor hold_margin slew_target
  lassign $before setup hold_out hold_in slew_in
  lassign $after new_setup new_hold_out new_hold_in new_slew_in
  if {$new_setup < min($setup, $setup_floor)} { return 0 }
  if {$new_hold_out < min($hold_out, $hold_margin)} { return 0 }
  if {$new_hold_in < min($hold_in, $hold_margin)} { return 0 }
  if {$new_slew_in > max($slew_in, $slew_target)} { return 0 }
  return 1
}

proc slew_violators {} {
  set pins {}
  foreach scene {SS FF} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $scene -max_count 100000
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![string match *VIOLATED* $line]} continue
      set name [lindex [split [string trim $line] " "] 0]
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      }
      if {[llength $pin]} {
        lappend pins $pin
      } elseif {![llength [get_ports -quiet $name]]} {
        error "top_swap: slew pin $name not found"
      }
    }
  }
  return $pins
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
source $::env(FLOW_DIR)/top_swap_gates.tcl
set drivers [dict create]
foreach pin [slew_violators] {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
    dict set drivers [get_full_name $driver] $driver
  }
}
puts "top_swap: [dict size $drivers] drivers of pins over $select_slew ps"
set swapped 0
set left {}
dict for {name driver} $drivers {
  set iterm [sta::sta_to_db_pin $driver]
  set slew [worst_load_slew $driver]
  if {![swappable $iterm]} {
    puts "top_swap: $name ([format %.1f $slew] ps) may not swap"
    lappend left $name
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set inputs [cell_pins $driver input]
  set outputs [cell_pins $driver output]
  set before [timing_of $inputs $outputs]
  # the first candidate that reaches the aim, else the one that comes nearest
  set best NULL
  set best_slew $slew
  foreach other [candidates $master] {
    $inst swapMaster $other
    set new_slew [worst_load_slew $driver]
    set kept [keeps_timing $before [timing_of $inputs $outputs]]
    $inst swapMaster $master
    if {!$kept || $new_slew >= $best_slew} continue
    set best $other
    set best_slew $new_slew
    if {$new_slew <= $slew_target} break
  }
  if {$best eq "NULL"} {
    puts "top_swap: $name [$master getName] ([format %.1f $slew] ps): no swap keeps timing and lowers the slew"
    lappend left $name
    continue
  }
  $inst swapMaster $best
  incr swapped
  puts "top_swap: $name [$master getName] -> [$best getName], worst load slew\
    [format %.1f $slew] -> [format %.1f $best_slew] ps"
  if {$best_slew > $slew_target} {
    lappend left $name
  }
}
puts "top_swap: $swapped drivers swapped, [llength $left] left over the aim of $slew_target ps"

source $::env(FLOW_DIR)/top_swap_timing.tcl

# every change is a swap that keeps the wires
set faults 0
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  set new [$inst getMaster]
  if {$old ne $new && ![covers $old $new]} {
    puts "top_swap: FAIL [$inst getName] [$old getName] -> [$new getName] would need new wires"
    incr faults
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  puts "top_swap: FAIL the number of cells changed"
  incr faults
}
if {$faults} {
  error "top_swap: $faults changes would need new wires"
}
set swaps [open $build/6_final.swaps w]
foreach inst [$block getInsts] {
  if {[dict get $masters [$inst getName]] ne [$inst getMaster]} {
    puts $swaps "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $swaps
set_max_transition 320.0 [current_design]
summary "after the swaps"
report_check_types -max_slew -violators -scenes SS
report_check_types -max_slew -violators -scenes FF
