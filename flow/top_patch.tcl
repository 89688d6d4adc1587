# Top patch on the routed database, first session: a few cells added or
# resized where the threshold-voltage ECO (eco.tcl, eco_top.tcl) cannot
# reach, every other cell held in place.
#
# T11's sign-off left three kinds of miss that only new or larger cells mend:
# hold at FF on paths that are RVT already (enq_qid[8] into the enqueue port,
# four slice-4 outputs into station 2), pins over the 320 ps slew limit
# (station gates driving long wires to the slices, the scan enable at a
# clock gate) and one over its capacitance, and two register clock pins on
# inner nets of their station's tree (137.6 ps at TT, limit 60 ps). Each
# edit here is chosen and judged on the ECO's extracted parasitics, which
# read the same slews as sign-off on T11. No repair_design or repair_timing
# runs: on T10 they chose repeaters on nets without parasitics that came out
# wrong once routed. Cells are placed with every other cell LOCKED; the
# nets on changed cells and on their neighbours lose their wires and are
# routed globally, and top_finish.tcl routes them in detail.
#
# The patch runs in two rounds (PATCH_ROUND). The first starts from the
# ECO's database and its extraction (6_4_eco). The second starts from the
# first round's routed database (6_6_route), extracted by top_extract.tcl,
# and mends what the first round's new wires brought: T12's sign-off read
# 15 pins over the slew limit on nets that the first round's detailed route laid again, a
# buffer that legalisation had moved 50 um off a slice, and hold -1.2 ps at
# FF behind a register that the first round had given its own clock buffer.
# The second round takes pins from 300 ps (at the limit of 320 ps the first
# round left pins that the new wires then pushed over it), a larger hold
# margin, and places a new buffer beside a slice rather than over it. A new
# buffer takes the loads over the target within 30 um of the slowest load of
# its net, halfway to them: the scan enable that reaches four station clock
# gates over 280 um read 456.8 ps at the farthest (T12), and a buffer at the
# mean place of all four would stand where its driver stands; a station's
# 117-load select net reads 115 ps at its driver and up to 323 ps at 69 of
# its loads, which no size of its driver mends (BUFx24: 307 ps). Such a
# buffer takes its driver's cell where that drives harder. The first round
# keeps the rules that it ran with for T12, so that its routed database
# (about an hour of detailed routing) stands.
set patch_round [expr {[info exists ::env(PATCH_ROUND)] ? $::env(PATCH_ROUND) : 1}]
switch -- $patch_round {
  1 {
    set database 6_4_eco.odb
    set output 6_5_patch
    set select_slew 320.0
    set slew_target 300.0
    set hold_margin 2.0
    set avoid_macros 0
    set far_loads 0
  }
  2 {
    set database 6_6_route.odb
    set output 6_7_patch
    set select_slew 300.0
    set slew_target 270.0
    set hold_margin 5.0
    set avoid_macros 1
    set far_loads 1
  }
  default { error "top_patch: PATCH_ROUND must be 1 or 2, not $patch_round" }
}
set corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl

# The supply wiring of the second round's database goes back to that of the
# first round's (pdngen's vias, before top_pdn_vias.tcl replaced them):
# detailed routing among the replacement arrays (122,056 of them) read 3.0
# million violations in its first iteration, broke nets and crashed, while
# the deck passes them. top_final.tcl replaces the vias again after routing,
# as the first round's final step did.
proc restore_supply {source} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set other [odb::dbDatabase_create]
  odb::read_db $other $source
  set other_block [[$other getChip] getBlock]
  set boxes 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set from [$other_block findNet $name]
    if {$net eq "NULL" || $from eq "NULL"} { error "top_patch: supply net $name missing" }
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
          if {$own eq "NULL"} { error "top_patch: via of $name at $x $y not found" }
          odb::dbSBox_create $swire $own $x $y $type
        } else {
          set layer [$tech findLayer [[$box getTechLayer] getName]]
          odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $type [$box getDirection]
        }
        incr boxes
      }
    }
  }
  odb::dbDatabase_destroy $other
  puts "top_patch: supply wiring of $source restored, $boxes shapes"
}
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/parma_tqm.sdc
if {$patch_round == 1} {
  set spef $build/6_4_eco.spef
} else {
  # the first round's filler cells go, and top_final.tcl places them again
  remove_fillers
  restore_supply $build/6_5_patch.odb
  # extracted by top_extract.tcl, in a session of its own
  set spef $build/6_6_route.spef
}
foreach scene $corners {
  read_spef -corner $scene $spef
}
puts "top_patch: round $patch_round on $database"
set slew_limit $select_slew
set_max_transition $slew_limit [current_design]

proc summary {when} {
  puts "top_patch: $when"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -scenes SS -format end -digits 1 -group_path_count 5
  report_checks -path_delay min -scenes FF -format end -digits 1 -group_path_count 5
}
summary "before the edits"

# what each cell and net is before the edits
set before_inst [dict create]
foreach inst [$block getInsts] {
  dict set before_inst [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}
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
set before_net [dict create]
foreach net [$block getNets] {
  dict set before_net [$net getName] [net_pins $net]
}

# The router follows every edit from here on (a swap on a database without
# a global route crashes the router's dirty-net bookkeeping).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

proc worst_slack {pins property} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc cell_pins {cell direction} {
  return [get_pins -quiet -of_objects $cell -filter "direction==$direction"]
}
# a port by its name, which may hold a bus subscript
proc find_port {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    set port {}
    foreach candidate [get_ports -quiet *] {
      if {[get_full_name $candidate] eq $name} { set port $candidate }
    }
  }
  if {![llength $port]} { error "top_patch: port $name not found" }
  return $port
}
proc pin_xy {pin {kind pin}} {
  if {$kind eq "port"} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    lassign [$bterm getFirstPinLocation] ok x y
    return [list $x $y]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  return [list $x $y]
}
set setup_floor 5.0

# clock pins
# A register whose clock pin hangs on an inner net of its tree, among the
# leaf buffers, sees that net's slow edge. Each register clock pin over the
# target at SS (slower than TT, where the limit of 60 ps binds) on such a
# net gets a buffer of its own beside it, of the tree's smallest size. A pin
# on a leaf net gets one only over a higher target, because the buffer delays
# that register's clock against its neighbours' (T15 read 75.6 ps at SS and
# 70.1 ps at TT on one such pin).
set clock_slew_target 55.0
set leaf_slew_target 60.0
set clock_buffer BUFx4_ASAP7_75t_SL
set clock_fixes 0
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_target} continue
  set net [get_nets -of_objects $pin]
  set buffer_loads 0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    if {[string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} {
      incr buffer_loads
    }
  }
  if {!$buffer_loads && $slew <= $leaf_slew_target} {
    puts [format "top_patch: clock pin %s at %.1f ps at SS is on a leaf net, left" [get_full_name $pin] $slew]
    continue
  }
  set db_pin [sta::sta_to_db_pin $pin]
  lassign [[$db_pin getInst] getLocation] x y
  insert_buffer -buffer_cell $clock_buffer -load_pins $pin \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name clock_patch -net_name clock_patch_net
  [$db_pin getNet] setSigType CLOCK
  puts [format "top_patch: clock pin %s at %.1f ps at SS on %s: own buffer, now %.1f ps" \
    [get_full_name $pin] $slew [get_full_name $net] [get_property $pin slew_max]]
  incr clock_fixes
}
puts "top_patch: $clock_fixes register clock pins given a buffer of their own"

# slew and capacitance
# The drivers of the nets over the limit at SS (standard-cell pins; the
# slices' own pins are judged through their timing views) first try a
# larger cell of the same function and threshold voltage, the smallest that
# brings every load under the target and the driver under its capacitance
# limit while setup at its inputs and hold at its output keep their margins.
# Where none does, a buffer halfway between the driver and its loads takes
# the loads. The target leaves margin for the new wires.
set slew_buffer BUFx4_ASAP7_75t_R
proc drive_of {name} {
  # x1p5 = 1.5, xp67 = 0.67, x12f = 12
  if {![regexp {x(p?)(\d+)(p(\d+))?f?_ASAP7} $name -> point whole -> frac]} { return "" }
  if {$point eq "p"} { return [expr "0.$whole"] }
  return [expr {$frac eq "" ? double($whole) : double("$whole.$frac")}]
}
proc larger_masters {master} {
  global db
  set name [$master getName]
  if {![regexp {^(.*?)x(p?\d+(p\d+)?f?)_ASAP7_75t_(R|L|SL)$} $name -> base - - vt]} { return {} }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set drive [drive_of $name]
  set found {}
  foreach lib [$db getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if {![regexp "^${base}x(p?\\d+(p\\d+)?f?)_ASAP7_75t_${vt}\$" $other_name]} continue
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} continue
      set other_drive [drive_of $other_name]
      if {$other_drive ne "" && $other_drive > $drive} {
        lappend found [list $other_drive $other]
      }
    }
  }
  return [lmap item [lsort -real -index 0 $found] {lindex $item 1}]
}
proc net_worst {driver {kind pin} {net ""}} {
  if {$kind eq "port"} {
    set worst 0.0
  } else {
    set net [get_nets -of_objects $driver]
    set worst [get_property $driver slew_max]
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}
# pins over their capacitance limit at any corner
proc cap_violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -max_count 100000
  set text [sta::redirect_string_end]
  set names [dict create]
  foreach line [split $text "\n"] {
    if {[string match *VIOLATED* $line]} {
      dict set names [lindex [split [string trim $line] " "] 0] 1
    }
  }
  return $names
}
set cap_drivers [dict create]
# pins over a limit at SS, the slices' pins among them since their views
# carry the slew limit
proc over_limit {} {
  global slew_limit cap_drivers
  set pins [dict create]
  set cap_drivers [cap_violators]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -scenes SS -max_count 100000
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    set name [lindex [split [string trim $line] " "] 0]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {![llength $pin]} {
      if {![llength [get_ports -quiet $name]]} { error "top_patch: pin $name not found" }
      continue
    }
    dict set pins [get_full_name $pin] $pin
  }
  return [dict values $pins]
}
# A place over a slice is moved to the slice's edge, a micron outside it, on
# the side that keeps the way from the driver to the loads shortest; the
# detailed placer would otherwise push the cell to the nearest free row,
# which may lie far from both (T12: 50 um).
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
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 - $halo && $x < $bx1 + $halo && $y > $by0 - $halo && $y < $by1 + $halo} {
      return $box
    }
  }
  return {}
}
proc off_macros {location x0 y0 x1 y1} {
  set halo 1000
  set core [[ord::get_db_block] getCoreArea]
  lassign $location ux uy
  set x [expr {round($ux * 1000)}]
  set y [expr {round($uy * 1000)}]
  set box [on_macro $x $y $halo]
  if {![llength $box]} { return $location }
  lassign $box bx0 by0 bx1 by1
  set best {}
  foreach candidate [list [list [expr {$bx0 - $halo}] $y] [list [expr {$bx1 + $halo}] $y] \
                          [list $x [expr {$by0 - $halo}]] [list $x [expr {$by1 + $halo}]]] {
    lassign $candidate cx cy
    if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
    if {[llength [on_macro $cx $cy 0]]} continue
    set cost [expr {abs($x0 - $cx) + abs($y0 - $cy) + abs($cx - $x1) + abs($cy - $y1)}]
    set cost [list $cost [expr {abs($cx - $x) + abs($cy - $y)}]]
    if {![llength $best] || [lindex $cost 0] < [lindex $best 0 0] ||
        ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
      set best [list $cost $cx $cy]
    }
  }
  if {![llength $best]} {
    error "top_patch: no place beside the slice for a buffer at $location"
  }
  set moved [list [expr {[lindex $best 1] / 1000.0}] [expr {[lindex $best 2] / 1000.0}]]
  puts "top_patch: buffer place $location lies on a slice, $moved taken"
  return $moved
}
set sized 0
set slew_buffers 0
set left {}
for {set pass 1} {$pass <= 2} {incr pass} {
  set drivers [dict create]
  foreach pin [over_limit] {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set kind pin
    if {![llength $driver]} {
      # an input port, driven from outside by the port budget's cell
      set driver {}
      foreach bterm [[[sta::sta_to_db_pin $pin] getNet] getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend driver [find_port [$bterm getName]]
        }
      }
      set kind port
    }
    if {[llength $driver] != 1} {
      error "top_patch: the net of [get_full_name $pin] over the slew limit has no single driver"
    }
    dict set drivers [get_full_name $driver] [list $driver $kind $net]
  }
  puts "top_patch: slew pass $pass, [dict size $drivers] drivers of nets over the limit"
  dict for {name item} $drivers {
    lassign $item driver kind driven_net
    set slew [net_worst $driver $kind $driven_net]
    set done 0
    if {$kind eq "port"} {
      set master_name "port"
    } else {
      set cell [get_cells -of_objects $driver]
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set inputs [cell_pins $cell input]
      set setup_in [worst_slack $inputs slack_max]
      set hold_out [get_property $driver slack_min]
    }
    if {$master_name ne "port" && [$master getType] eq "CORE" && ![string match HB* $master_name]} {
      foreach bigger [larger_masters $master] {
        $inst swapMaster $bigger
        if {[net_worst $driver] <= $slew_target
            && [worst_slack $inputs slack_max] >= min($setup_in, $setup_floor)
            && [get_property $driver slack_min] >= min($hold_out, $hold_margin)
            && (![dict exists $cap_drivers $name] || ![dict exists [cap_violators] $name])} {
          puts [format "top_patch: %s %s to %s, worst slew %.1f to %.1f ps" $name \
            [$master getName] [$bigger getName] $slew [net_worst $driver]]
          incr sized
          set done 1
          break
        }
      }
      if {!$done} {
        $inst swapMaster $master
      }
    }
    if {$done} continue
    if {$pass > 1} {
      lappend left [format "%s %.1f ps" $name $slew]
      continue
    }
    # a buffer halfway between the driver and the mean place of its loads
    set net $driven_net
    set loads {}
    set worst_load {}
    set worst_slew 0.0
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set load_slew [get_property $load slew_max]
      if {$load_slew > $slew_target / 2} { lappend loads $load }
      if {$load_slew > $worst_slew} {
        set worst_slew $load_slew
        set worst_load $load
      }
    }
    if {$far_loads && [llength $loads] > 1} {
      # the loads over the target within 30 um of the slowest
      lassign [pin_xy $worst_load] wx wy
      set group {}
      foreach load $loads {
        lassign [pin_xy $load] lx ly
        if {[get_property $load slew_max] > $slew_target && abs($lx - $wx) + abs($ly - $wy) <= 30000} {
          lappend group $load
        }
      }
      if {[llength $group]} { set loads $group }
    }
    if {![llength $loads]} {
      set loads [get_pins -of_objects $net -filter "direction==input"]
    }
    lassign [pin_xy $driver $kind] x0 y0
    set x1 0.0
    set y1 0.0
    foreach load $loads {
      lassign [pin_xy $load] x y
      set x1 [expr {$x1 + $x / double([llength $loads])}]
      set y1 [expr {$y1 + $y / double([llength $loads])}]
    }
    set location [list [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]]
    if {$avoid_macros} {
      set location [off_macros $location $x0 $y0 $x1 $y1]
    }
    # In the second round a buffer that drives harder than the new one lends
    # it its cell: its loads are split between the two, and the new nets,
    # without parasitics here, would read too fast behind a weaker cell.
    set buffer_cell $slew_buffer
    if {$far_loads && [string match BUF* $master_name]
        && [drive_of $master_name] > [drive_of $slew_buffer]} {
      set buffer_cell $master_name
    }
    puts [format "top_patch: %s (%s) at %.1f ps: a buffer (%s) for its %d loads at %s" $name \
      $master_name $slew $buffer_cell [llength $loads] $location]
    set net_option [expr {[llength $loads] > 1 ? [list -net $net] : {}}]
    insert_buffer -buffer_cell $buffer_cell {*}$net_option -load_pins $loads -location $location \
      -buffer_name slew_patch -net_name slew_patch_net
    incr slew_buffers
  }
}
puts "top_patch: $sized drivers sized up and $slew_buffers buffers for slew and capacitance"
foreach item $left {
  puts "top_patch: slew left at $item"
}

# hold
# Each endpoint under the margin at FF whose path is as slow as its cells'
# threshold voltages allow takes a delay cell just ahead of it, the smallest
# of HB1 to HB4 that brings it over the margin, where setup at the endpoint
# keeps 40 ps at SS after the cell.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_keep 40.0
set hold_fixes 0
set ends {}
foreach path [find_timing_paths -path_delay min -scenes FF -slack_max $hold_margin \
                -group_path_count 500 -endpoint_path_count 1] {
  lappend ends [get_property $path endpoint]
}
foreach end $ends {
  set name [get_full_name $end]
  if {[get_property $end is_port]} {
    puts "top_patch: hold at output $name left"
    continue
  }
  set hold [get_property $end slack_min]
  set setup [get_property $end slack_max]
  if {$hold >= $hold_margin} continue
  lassign [pin_xy $end] x y
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $end \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name hold_patch -net_name hold_patch_net
  set cell_inst ""
  foreach iterm [[[sta::sta_to_db_pin $end] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set cell_inst [$iterm getInst] }
  }
  if {$cell_inst eq "" || ![string match hold_patch* [$cell_inst getName]]} {
    error "top_patch: no delay cell was put ahead of $name"
  }
  set kept 0
  foreach master_name $delay_cells {
    $cell_inst swapMaster [$db findMaster $master_name]
    if {[get_property $end slack_max] < $setup_keep} break
    set kept $master_name
    if {[get_property $end slack_min] >= $hold_margin} break
  }
  if {$kept eq 0} {
    # no delay cell keeps setup: the cell goes again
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
    puts [format "top_patch: hold at %s %.1f ps left, setup %.1f ps" $name $hold $setup]
    continue
  }
  $cell_inst swapMaster [$db findMaster $kept]
  puts [format "top_patch: hold at %s %.1f to %.1f ps by %s, setup %.1f to %.1f ps" $name $hold \
    [get_property $end slack_min] $kept $setup [get_property $end slack_max]]
  incr hold_fixes
}
puts "top_patch: $hold_fixes delay cells at hold endpoints"

# placement of new and resized cells
# Every other cell is held where it is routed.
set held {}
set free 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_inst $name] && [$inst getPlacementStatus] eq "PLACED"} {
    if {[lindex [dict get $before_inst $name] 0] eq [$inst getMaster]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
      continue
    }
  }
  incr free
}
puts "top_patch: $free cells new or resized, [llength $held] held"
set wanted [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before_inst [$inst getName]] || [lindex [dict get $before_inst [$inst getName]] 0] ne [$inst getMaster]} {
    dict set wanted [$inst getName] [$inst getLocation]
  }
}
detailed_placement
set moves {}
dict for {name xy} $wanted {
  lassign $xy x0 y0
  lassign [[$block findInst $name] getLocation] x y
  lappend moves [list [expr {(abs($x - $x0) + abs($y - $y0)) / 1000.0}] $name]
}
foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 4] {
  puts "top_patch: cell [lindex $move 1] moved [lindex $move 0] um in legalisation"
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires
# Every net whose pins changed, or that has a pin on a cell that changed or
# moved, loses its wires; so does every net with a pin on a cell within
# 2 um of a changed cell, so that the router finds access to the pins
# around it (an untouched pin beside T10's edits had none, DRT-1231).
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_inst $name] || [dict get $before_inst $name] ne
      [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed $inst
  }
}
set near [dict create]
set reach 2000
set bin 20000
set bins [dict create]
foreach other [$block getInsts] {
  if {[[$other getMaster] getType] ne "CORE"} continue
  lassign [$other getLocation] x y
  dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $other
}
foreach inst $changed {
  dict set near [$inst getName] 1
  set box [$inst getBBox]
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
  if {!$touched} {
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
puts "top_patch: [llength $changed] cells changed, [dict size $near] cells at or near them, wires of $removed nets removed"
global_route -end_incremental -congestion_report_file $build/reports/congestion_${output}_parma_tqm.rpt

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "top_patch: $unrouted nets for detailed routing"

summary "after the edits, old nets on the extraction read above, new nets without parasitics"
report_check_types -max_slew -max_capacitance -violators -scenes SS
write_db $build/$output.odb
