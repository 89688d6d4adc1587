# Timing ECO of the top, first session: the slice's steps (eco.tcl), then
# two setup steps that the top needs, all by threshold voltage of the same
# layout so that every wire stays as routed. eco_apply.tcl makes the swaps.
source $::env(FLOW_DIR)/eco.tcl

# setup by delay cells
# Hold repair pads input paths with HB delay cells by their delay at FF, and
# the AXI read data paths into the north band kept three HB4 cells (336 ps
# at SS) with 48 to 87 ps of hold slack left at FF, while missing setup by
# up to 12 ps at SS (T9). On a path that misses the setup floor, a delay
# cell takes the next faster threshold voltage of the same layout where the
# endpoint's setup slack grows and hold at the cell keeps its margin.
proc setup_failing {count} {
  global setup_floor
  set failing {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_floor \
                  -group_path_count $count -endpoint_path_count 1] {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    lappend failing [get_property $path endpoint] $pins
  }
  return $failing
}
set delay_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set failing [setup_failing 2000]
  set round_swaps 0
  foreach {endpoint pins} $failing {
    set slack [get_property $endpoint slack_max]
    if {$slack >= $setup_floor} continue
    foreach pin $pins {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {![swappable $iterm]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![string match HB* [$master getName]]} continue
      set new_master [vt_master $master 1]
      if {$new_master eq "NULL"} continue
      set inst_pins [list [cell_pins $pin input] [cell_pins $pin output]]
      set before [timing_before $inst_pins]
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $new_master
      $inst setDoNotTouch $touch
      set new_slack [get_property $endpoint slack_max]
      if {$new_slack <= $slack || ![swap_keeps_timing $inst_pins $before]} {
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch $touch
        continue
      }
      set slack $new_slack
      incr round_swaps
      if {$slack >= $setup_floor} break
    }
  }
  puts "eco: delay cell round $round, [expr {[llength $failing] / 2}] endpoints under $setup_floor ps, $round_swaps swaps"
  incr delay_swaps $round_swaps
  if {!$round_swaps} break
}
puts "eco: $delay_swaps delay cells swapped to a faster threshold voltage for setup"

# setup at clock gates
# A clock gate's enable is checked against its clock pin, which comes early
# from the station roots: the north band's head gate missed by 0.8 ps at SS
# from axi_rvalid through four SLVT cells (T9). Such a gate may take a faster
# threshold voltage (shorter setup and clock-to-output), or the buffer that
# drives its clock pin a slower one (its clock and the registers behind it
# later). Either shifts the clock of every register behind the gate, so a
# swap stays only where the gate's slack grows and, at each of those
# registers' pins, setup and hold keep their margins or get no worse.
proc gated_registers {inst} {
  set registers {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set other [$load getInst]
        set name [$other getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[[$other getMaster] isSequential] && ![string match ICG* [[$other getMaster] getName]]} {
          lappend registers $other
        } elseif {[[$other getMaster] getType] eq "CORE"} {
          lappend queue $other
        } else {
          lappend registers $other
        }
      }
    }
  }
  return $registers
}
proc register_slacks {registers} {
  set slacks [dict create]
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      # database names carry the timer's escapes already
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      }
      if {![llength $pin]} {
        error "eco: no timer pin for $name"
      }
      dict set slacks $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
  return $slacks
}
proc slacks_keep_margins {before after} {
  global setup_floor hold_margin
  dict for {name pair} $before {
    lassign $pair setup hold
    lassign [dict get $after $name] new_setup new_hold
    if {$setup ne "INF" && $new_setup < min($setup, $setup_floor)} { return 0 }
    if {$hold ne "INF" && $new_hold < min($hold, $hold_margin)} { return 0 }
  }
  return 1
}
set gate_swaps 0
foreach {endpoint pins} [setup_failing 2000] {
  set slack [get_property $endpoint slack_max]
  if {$slack >= $setup_floor} continue
  set gate [sta::sta_to_db_pin $endpoint]
  if {$gate eq "NULL" || $gate eq ""} continue
  set gate_inst [$gate getInst]
  if {![string match ICG* [[$gate_inst getMaster] getName]]} continue
  # the gate itself, faster; then the driver of its clock pin, slower
  set candidates [list [list $gate_inst 1]]
  set clock_pin [$gate_inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend candidates [list [$iterm getInst] -1]
      }
    }
  }
  set registers [gated_registers $gate_inst]
  foreach candidate $candidates {
    lassign $candidate inst step
    set master [$inst getMaster]
    set new_master [vt_master $master $step]
    if {$new_master eq "NULL"} continue
    set watched [concat [list $inst] [gated_registers $inst]]
    set before [register_slacks $watched]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $new_master
    $inst setDoNotTouch $touch
    set new_slack [get_property $endpoint slack_max]
    if {$new_slack <= $slack || ![slacks_keep_margins $before [register_slacks $watched]]} {
      $inst setDoNotTouch 0
      $inst swapMaster $master
      $inst setDoNotTouch $touch
      continue
    }
    puts "eco: clock gate [$gate_inst getName]: [$inst getName] to [$new_master getName], slack $slack -> $new_slack ps"
    set slack $new_slack
    incr gate_swaps
    if {$slack >= $setup_floor} break
  }
}
puts "eco: $gate_swaps swaps for setup at clock gates"

# The same rules as eco.tcl's: only swaps between masters of one layout.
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
set swaps [open $build/6_4_eco.swaps w]
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  if {$old ne [$inst getMaster]} {
    puts $swaps "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $swaps
puts "eco: $swapped cells to swap to another threshold voltage, with the top's steps"
report_checks -path_delay max -scenes SS -format end -digits 1 -group_path_count 1
report_checks -path_delay min -scenes FF -format end -digits 1 -group_path_count 1
report_tns
