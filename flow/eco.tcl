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

# hold by threshold voltage
# The last hold misses after routing are a few picoseconds on short paths
# (S9: -1.4 ps at FF from scan_in[0]; T7: -16.9 ps at FF from slice outputs
# into the stations), and repair_timing -hold only adds buffers, which need
# new wires. Here a cell on a failing hold path, delay cells included, takes
# the next slower threshold voltage (SLVT, then LVT, then RVT) of the same
# layout, where the setup slack through it stays above the setup margin and
# the endpoint's hold slack grows; otherwise it goes back.
set hold_margin 2.0
set setup_floor 5.0
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set db [ord::get_db]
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
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      # flops, latches, clock gates and the clock tree keep their cells
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $name] || [$master getType] ne "CORE"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set new_master "NULL"
      foreach {from to} $slower {
        if {[string match *$from $name]} {
          set new_master [$db findMaster [string range $name 0 end-[string length $from]]$to]
          break
        }
      }
      if {$new_master eq "NULL" || [outline $master] ne [outline $new_master]} {
        continue
      }
      $inst swapMaster $new_master
      set new_slack [get_property $endpoint slack_min]
      if {[get_property $pin slack_max] < $setup_floor || $new_slack <= $slack} {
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
