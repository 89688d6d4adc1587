# Timing ECO on the routed database, first session: finds the swaps
# The estimate that the earlier stages repair against was about 110 ps
# optimistic at SS against the extracted slice (run S8), so the last repair
# runs on parasitics extracted from the routed wires. It only swaps cells
# for another threshold voltage of the same layout, so every wire can stay as
# routed: a repair that moves or adds cells needs a new detailed route, which
# on this database reroutes every net (over an hour a slice). Repair removes
# the wires of the nets it touches, so this session only writes the swaps,
# and eco_apply.tcl makes them on the routed database.
set corners {SS FF}
set database 6_3_droute.odb
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set top [$block getName]
set ::clock_tree_built 1
read_sdc constraints/$top.sdc

# extracted parasitics, read for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_4_eco.spef
foreach scene $corners {
  read_spef -corner $scene $build/6_4_eco.spef
}
puts "eco: before repair"
report_checks -path_delay max -scenes SS -format end -digits 1 -group_path_count 1
report_checks -path_delay min -scenes FF -format end -digits 1 -group_path_count 1
report_tns

# what each cell is before repair
proc outline {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# repair by threshold voltage only
# Hold repair chose the delay cells for their delay at FF, so they stay as
# they are. With only their faster versions barred, the swap took HB4 cells
# for BUFx4 (T6).
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
# A cell swap marks its nets for the global router, which crashes on a
# database loaded without a global route (signal 11 in addDirtyNet), so the
# router is started on it first. Its routes serve nothing else here.
set top_layer [dict get {tqm_slice M6 parma_tqm M7} $top]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 5 -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp

# threshold voltages of one layout
# The swaps below take a cell to another threshold voltage of the same
# outline and pins, so that every wire stays as routed.
set db [ord::get_db]
set vt_order {R L SL}
proc vt_master {master step} {
  global db vt_order
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base vt]} {
    return NULL
  }
  set index [expr {[lsearch $vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $vt_order]} {
    return NULL
  }
  set other [$db findMaster ${base}_ASAP7_75t_[lindex $vt_order $index]]
  if {$other eq "NULL" || [outline $master] ne [outline $other]} {
    return NULL
  }
  return $other
}

# Cells that may swap: logic, delay cells and flip-flops off the clock tree.
# Latches, clock gates and macros keep theirs.
proc swappable {iterm} {
  if {$iterm eq "NULL" || $iterm eq ""} {
    return 0
  }
  set master [[$iterm getInst] getMaster]
  if {[regexp {^(DHL|DLL|ICG)} [$master getName]] || [$master getType] ne "CORE"} {
    return 0
  }
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [$net getSigType] ne "CLOCK"}]
}

# timer pins of the cell that drives pin, and the worst slew at its loads
proc cell_pins {pin direction} {
  set cell [get_cells -of_objects $pin]
  return [get_pins -quiet -of_objects $cell -filter "direction==$direction"]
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
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
# A swap must leave setup at a cell's inputs and hold at its output, and for
# a flip-flop hold at its inputs too, no worse than before or above margin.
proc swap_keeps_timing {inst_pins before} {
  global setup_floor hold_margin
  lassign $before setup_in hold_out hold_in
  lassign $inst_pins inputs outputs
  if {[worst_slack $inputs slack_max] < min($setup_in, $setup_floor)} { return 0 }
  if {[worst_slack $outputs slack_min] < min($hold_out, $hold_margin)} { return 0 }
  if {[worst_slack $inputs slack_min] < min($hold_in, $hold_margin)} { return 0 }
  return 1
}
proc timing_before {inst_pins} {
  lassign $inst_pins inputs outputs
  return [list [worst_slack $inputs slack_max] [worst_slack $outputs slack_min] \
    [worst_slack $inputs slack_min]]
}

set hold_margin 2.0
set setup_floor 5.0

# slew by threshold voltage
# Repair after global route keeps a fifth of the slew limit in hand, yet the
# routed wires still took 40 pins of S10 over the 320 ps limit at SS, the
# worst 428 ps on a flip-flop output with a long wire, the most on one
# LVT buffer with 94 loads. The driver of each such pin takes the next faster
# threshold voltage where its loads' slew falls and timing keeps its margins.
# The limit is tightened to 300 ps for this step, as margin for the
# sign-off's own extraction.
set slew_target 300
set_max_transition $slew_target [current_design]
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
        puts "eco: slew pin $name not found"
      }
    }
  }
  return $pins
}
set slew_swaps 0
for {set round 1} {$round <= 2} {incr round} {
  set drivers [dict create]
  set violators [slew_violators]
  foreach pin $violators {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  set round_swaps 0
  dict for {name driver} $drivers {
    set iterm [sta::sta_to_db_pin $driver]
    if {![swappable $iterm]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set new_master [vt_master $master 1]
    if {$new_master eq "NULL"} continue
    set inst_pins [list [cell_pins $driver input] [cell_pins $driver output]]
    set before [timing_before $inst_pins]
    set slew [worst_load_slew $driver]
    $inst swapMaster $new_master
    if {[worst_load_slew $driver] >= $slew || ![swap_keeps_timing $inst_pins $before]} {
      $inst swapMaster $master
      continue
    }
    incr round_swaps
  }
  puts "eco: slew round $round, [llength $violators] pins over $slew_target ps, $round_swaps swaps"
  incr slew_swaps $round_swaps
  if {!$round_swaps} break
}
puts "eco: $slew_swaps cells swapped to a faster threshold voltage for slew"
puts "eco: [llength [slew_violators]] pins over $slew_target ps after the slew step"
set slew_limit 320
set_max_transition $slew_limit [current_design]

# hold by threshold voltage
# The last hold misses after routing are a few picoseconds on short paths
# (S9: -1.4 ps at FF from scan_in[0]; T7: -16.9 ps at FF from slice outputs
# into the stations), and repair_timing -hold only adds buffers, which need
# new wires. Here a cell on a failing hold path, delay cells and the
# launching flip-flop included, takes the next slower threshold voltage
# (SLVT, then LVT, then RVT) of the same layout, where the endpoint's hold
# slack grows, timing at the cell keeps its margins and its loads' slew
# stays under the limit; otherwise it goes back. S10's last miss, -0.9 ps
# at FF, runs from one scan flip-flop's output straight into the next one's
# scan input, so only the launching flip-flop can give it delay.
set hold_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin \
    -group_path_count 2000 -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  # A timing update frees the paths, so their pins are read first.
  set failing {}
  foreach path $paths {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    lappend failing [get_property $path endpoint] [lreverse $pins]
  }
  set round_swaps 0
  foreach {endpoint pins} $failing {
    set slack [get_property $endpoint slack_min]
    if {$slack >= $hold_margin} {
      continue
    }
    foreach pin $pins {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      # The database's own objects, since names with brackets are escaped
      # differently in the timer (S10 stopped here on a NULL instance).
      set iterm [sta::sta_to_db_pin $pin]
      if {![swappable $iterm]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set new_master [vt_master $master -1]
      if {$new_master eq "NULL"} continue
      set inst_pins [list [cell_pins $pin input] [cell_pins $pin output]]
      lassign [timing_before $inst_pins] setup_in hold_out hold_in
      set setup_out [get_property $pin slack_max]
      $inst swapMaster $new_master
      set new_slack [get_property $endpoint slack_min]
      if {$new_slack <= $slack || [get_property $pin slack_max] < min($setup_out, $setup_floor)
          || [worst_slack [lindex $inst_pins 0] slack_max] < min($setup_in, $setup_floor)
          || [worst_slack [lindex $inst_pins 0] slack_min] < min($hold_in, $hold_margin)
          || [worst_load_slew $pin] > $slew_limit} {
        $inst swapMaster $master
        continue
      }
      set slack $new_slack
      incr round_swaps
      if {$slack >= $hold_margin} {
        break
      }
    }
  }
  puts "eco: hold round $round, [expr {[llength $failing] / 2}] endpoints under $hold_margin ps, $round_swaps swaps"
  incr hold_swaps $round_swaps
  if {!$round_swaps} {
    break
  }
}
puts "eco: $hold_swaps cells swapped to a slower threshold voltage for hold"

# Every change must be a swap between masters of the same layout: a cell
# added, removed or moved, or a pin that moved, would leave a wire open.
set swapped 0
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    puts "eco: FAIL $name was added"
    incr faults
    continue
  }
  set old [dict get $masters $name]
  set new [$inst getMaster]
  if {$old ne $new} {
    incr swapped
    if {[outline $old] ne [outline $new]} {
      puts "eco: FAIL $name changed from [$old getName] to [$new getName], whose pins differ"
      incr faults
    }
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  puts "eco: FAIL [expr {[dict size $masters] - [llength [$block getInsts]]}] cells were removed"
  incr faults
}
if {$faults} {
  error "eco: $faults changes would need new wires"
}

# swaps for the second session
set swaps [open $build/6_4_eco.swaps w]
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  if {$old ne [$inst getMaster]} {
    puts $swaps "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $swaps
puts "eco: $swapped cells to swap to another threshold voltage"
puts "eco: after repair, on the repair's own parasitics"
report_checks -path_delay max -scenes SS -format end -digits 1 -group_path_count 1
report_tns
