# Top patch, third round: hold delay cells and slew buffers on the routed
# database of the second round (6_8_route), every other cell held in place
#
# The earlier rounds (top_patch.tcl) read the SDC before the extraction, so
# at_mean_arrival chose its reference pin from arrivals without wires. T17's
# sign-off, which reads the parasitics first, took a register 15 ps earlier
# at FF (station 1's slice_r_data[179] against station 0's r_credit_out[0])
# and read hold -6.3 ps on enqueue inputs that the flow had read at +8.6 ps.
# Here the extraction is read first, as in sign-off.
set corners {SS FF}
set database 6_8_route.odb
source $::env(FLOW_DIR)/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# The router cannot work among the replacement supply vias of
# top_pdn_vias.tcl (see top_patch.tcl), so the second round's supply wiring
# comes back, and top_pdn_vias.tcl runs again after the route.
remove_fillers
set other [odb::dbDatabase_create]
odb::read_db $other $build/6_7_patch.odb
set other_block [[$other getChip] getBlock]
set tech [$db getTech]
set shapes 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set from [$other_block findNet $name]
  if {$net eq "NULL" || $from eq "NULL"} { error "top_patch_last: supply net $name missing" }
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach old_swire [$from getSWires] {
    set swire [odb::dbSWire_create $net [$old_swire getWireType]]
    foreach box [$old_swire getWires] {
      set type [$box getWireShapeType]
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        if {[set via [$box getBlockVia]] ne "NULL"} {
          set own [$block findVia [$via getName]]
        } else {
          set own [$tech findVia [[$box getTechVia] getName]]
        }
        if {$own eq "NULL"} { error "top_patch_last: via of $name at $x $y not found" }
        odb::dbSBox_create $swire $own $x $y $type
      } else {
        set layer [$tech findLayer [[$box getTechLayer] getName]]
        odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $type [$box getDirection]
      }
      incr shapes
    }
  }
}
odb::dbDatabase_destroy $other
puts "top_patch_last: supply wiring of 6_7_patch.odb restored, $shapes shapes"

# parasitics, then constraints
foreach scene $corners {
  read_spef -corner $scene $build/6_8_route.spef
}
set ::clock_tree_built 1
read_sdc constraints/parma_tqm.sdc
foreach key [array names ::clock_arrival::chosen] {
  puts "top_patch_last: reference pin $key"
}
set select_slew 300.0
set slew_target 270.0
set_max_transition $select_slew [current_design]

proc summary {when} {
  puts "top_patch_last: $when"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -scenes SS -format end -digits 1 -group_path_count 5
  report_checks -path_delay min -scenes FF -format end -digits 1 -group_path_count 10
}
summary "before the edits"

# cells and nets before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_inst [dict create]
foreach inst [$block getInsts] {
  dict set before_inst [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}
set before_net [dict create]
foreach net [$block getNets] {
  dict set before_net [$net getName] [net_pins $net]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  return [list $x $y]
}

# slew
# A net whose load is over the limit at SS gets a buffer halfway between its
# driver and those loads. Where that place lies on a slice, the buffer goes
# to the slice edge that gives the shorter of the two new wires the least
# length. T17's scan output of slice 0 (east side) to scan_out[25] (west
# edge) runs around the slice through the channel below it, and the second
# round, which took the edge with the least total length, put the buffer at
# the west edge, which left a 155 um wire on one BUFx12f (578.6 ps).
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc on_macro {x y halo} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
      return $box
    }
  }
  return {}
}
set slew_buffers 0
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes SS -max_count 100000
set text [sta::redirect_string_end]
set drivers [dict create]
foreach line [split $text "\n"] {
  if {![string match *VIOLATED* $line]} continue
  set name [lindex [split [string trim $line] " "] 0]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $pin]} {
    puts "top_patch_last: slew at $name left, not a cell pin"
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts "top_patch_last: slew at $name left, its net has no single driving cell"
    continue
  }
  dict lappend drivers [get_full_name $driver] $pin
}
set halo 1000
set core [$block getCoreArea]
dict for {name loads} $drivers {
  set driver [get_pins $name]
  set net [get_nets -of_objects $driver]
  lassign [pin_xy $driver] x0 y0
  set x1 0.0
  set y1 0.0
  foreach load $loads {
    lassign [pin_xy $load] x y
    set x1 [expr {$x1 + $x / double([llength $loads])}]
    set y1 [expr {$y1 + $y / double([llength $loads])}]
  }
  set x [expr {round(($x0 + $x1) / 2)}]
  set y [expr {round(($y0 + $y1) / 2)}]
  set box [on_macro $x $y $halo]
  if {[llength $box]} {
    lassign $box bx0 by0 bx1 by1
    set best {}
    foreach place [list [list [expr {$bx0 - $halo}] $y] [list [expr {$bx1 + $halo}] $y] \
                        [list $x [expr {$by0 - $halo}]] [list $x [expr {$by1 + $halo}]]] {
      lassign $place cx cy
      if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
      if {[llength [on_macro $cx $cy 0]]} continue
      set longer [expr {max(abs($x0 - $cx) + abs($y0 - $cy), abs($cx - $x1) + abs($cy - $y1))}]
      if {![llength $best] || $longer < [lindex $best 0]} {
        set best [list $longer $cx $cy]
      }
    }
    if {![llength $best]} { error "top_patch_last: no place beside the slice for a buffer on $name" }
    lassign $best - x y
  }
  set master_name [get_property [get_cells -of_objects $driver] ref_name]
  set buffer_cell BUFx4_ASAP7_75t_R
  if {[string match BUFx* $master_name]} { set buffer_cell $master_name }
  set worst [tcl::mathfunc::max {*}[lmap load $loads {get_property $load slew_max}]]
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  puts [format "top_patch_last: %s (%s) at %.1f ps: a buffer (%s) for %d loads at %s" \
    $name $master_name $worst $buffer_cell [llength $loads] $location]
  set net_option [expr {[llength $loads] > 1 ? [list -net $net] : {}}]
  insert_buffer -buffer_cell $buffer_cell {*}$net_option -load_pins $loads -location $location \
    -buffer_name slew_last -net_name slew_last_net
  incr slew_buffers
}
puts "top_patch_last: $slew_buffers buffers for slew"

# hold
# Each endpoint under its margin at FF takes the smallest delay cell just
# ahead of it that brings it over the margin while setup keeps 40 ps at SS.
#
# An endpoint that a core_clk input port reaches gets a wider margin,
# because flat timing reads these paths worse than this stage and sign-off,
# which read the slices as timing views. On T18 at FF, the hold path from
# enq_qid[2] into the enqueue port's send_qid[2] read +5.4 ps here and
# -7.3 ps flat. Flat, the input budget counted from a slice register whose
# early arrival is 7.1 ps later than this stage's reference register, but
# the capture clock came 19.7 ps later, all of it on clock_pad_23, the
# first buffer after clock_tap_16 (51.2 ps flat, 32.3 ps here): that tap
# also drives two slices' clock pins, whose load the views give as the pin
# alone, where flat timing sees the clock wiring inside the slice. The
# margin is raised by 13 ps, which covers the 12.6 ps measured there; the
# clock tree is not changed by this stage, so the gap stands.
set hold_margin 5.0
set input_margin [expr {$hold_margin + 13.0}]
set setup_keep 40.0
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_fixes 0
proc from_core_input {path} {
  set clock [get_property $path startpoint_clock]
  return [expr {[get_property [get_property $path startpoint] is_port]
    && $clock ne "" && [get_name $clock] eq "core_clk"}]
}
set margins [dict create]
foreach path [find_timing_paths -path_delay min -scenes FF -slack_max $input_margin \
                -group_path_count 2000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  set margin [expr {[from_core_input $path] ? $input_margin : $hold_margin}]
  set name [get_full_name $end]
  if {![dict exists $margins $name] || $margin > [lindex [dict get $margins $name] 1]} {
    dict set margins $name [list $end $margin]
  }
}
# An endpoint that a core_clk input reaches on a path other than its worst
# one is found by the inputs' own paths.
set input_ends 0
foreach path [find_timing_paths -path_delay min -scenes FF -slack_max $input_margin \
                -from [all_inputs] -group_path_count 2000 -endpoint_path_count 1] {
  if {![from_core_input $path]} continue
  set end [get_property $path endpoint]
  dict set margins [get_full_name $end] [list $end $input_margin]
  incr input_ends
}
puts "top_patch_last: [dict size $margins] endpoints under their hold margin at FF, $input_ends reached from core_clk inputs"
dict for {name entry} $margins {
  lassign $entry end hold_margin_here
  if {[get_property $end is_port]} {
    puts "top_patch_last: hold at output $name left"
    continue
  }
  set hold [get_property $end slack_min]
  set setup [get_property $end slack_max]
  if {$hold >= $hold_margin_here} continue
  lassign [pin_xy $end] x y
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $end \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name hold_last -net_name hold_last_net
  set cell_inst ""
  foreach iterm [[[sta::sta_to_db_pin $end] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set cell_inst [$iterm getInst] }
  }
  if {$cell_inst eq "" || ![string match hold_last* [$cell_inst getName]]} {
    error "top_patch_last: no delay cell was put ahead of $name"
  }
  set kept ""
  foreach master_name $delay_cells {
    $cell_inst swapMaster [$db findMaster $master_name]
    if {[get_property $end slack_max] < $setup_keep} break
    set kept $master_name
    if {[get_property $end slack_min] >= $hold_margin_here} break
  }
  if {$kept eq ""} {
    # no delay cell keeps setup, so the cell goes again
    set in_net [[$cell_inst findITerm A] getNet]
    set out_net [[$cell_inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $cell_inst} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    odb::dbInst_destroy $cell_inst
    odb::dbNet_destroy $out_net
    puts [format "top_patch_last: hold at %s %.1f ps left, setup %.1f ps" $name $hold $setup]
    continue
  }
  $cell_inst swapMaster [$db findMaster $kept]
  puts [format "top_patch_last: hold at %s %.1f to %.1f ps by %s, setup %.1f to %.1f ps" $name $hold \
    [get_property $end slack_min] $kept $setup [get_property $end slack_max]]
  incr hold_fixes
}
puts "top_patch_last: $hold_fixes delay cells at hold endpoints"

# placement of the new cells, every other cell held
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before_inst [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set wanted [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before_inst [$inst getName]]} {
    dict set wanted [$inst getName] [$inst getLocation]
  }
}
puts "top_patch_last: [dict size $wanted] new cells, [llength $held] held"
detailed_placement
dict for {name xy} $wanted {
  lassign $xy x0 y0
  lassign [[$block findInst $name] getLocation] x y
  puts [format "top_patch_last: %s moved %.2f um in legalisation" $name \
    [expr {(abs($x - $x0) + abs($y - $y0)) / 1000.0}]]
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires
# Nets whose pins changed lose their wires, and so do the signal nets with a
# pin on a cell within 2 um of a new cell, so that the router finds access
# to the pins around it (DRT-1231). Clock nets nearby keep theirs, so that
# no register's clock is routed again.
set reach 2000
set bin 20000
set bins [dict create]
foreach other [$block getInsts] {
  if {[[$other getMaster] getType] ne "CORE"} continue
  lassign [$other getLocation] x y
  dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $other
}
set near [dict create]
dict for {name -} $wanted {
  set box [[$block findInst $name] getBBox]
  for {set bx [expr {([$box xMin] - $reach) / $bin - 1}]} {$bx <= ([$box xMax] + $reach) / $bin} {incr bx} {
    for {set by [expr {([$box yMin] - $reach) / $bin - 1}]} {$by <= ([$box yMax] + $reach) / $bin} {incr by} {
      if {![dict exists $bins "$bx $by"]} continue
      foreach other [dict get $bins "$bx $by"] {
        set obox [$other getBBox]
        if {[$obox xMax] < [$box xMin] - $reach || [$obox xMin] > [$box xMax] + $reach} continue
        if {[$obox yMax] < [$box yMin] - $reach || [$obox yMin] > [$box yMax] + $reach} continue
        dict set near [$other getName] 1
      }
    }
  }
}
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  set touched [expr {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]}]
  if {!$touched && [$net getSigType] ne "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[dict exists $near [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "top_patch_last: [dict size $near] cells at or near new cells, wires of $removed nets removed"
global_route -end_incremental -congestion_report_file $build/reports/congestion_6_9_patch_parma_tqm.rpt

summary "after the edits, old nets on the extraction read above, new nets without parasitics"
report_check_types -max_slew -max_capacitance -violators -scenes SS
write_db $build/6_9_patch.odb
