# Last top ECO, clock gate step (sourced by top_swap.tcl before the slew swaps)
# Also sets what the later timing steps (top_swap_timing.tcl) share.

# aims of the stage's timing steps
set final_setup_aim 12.0
set final_hold_aim 3.0

# Registers clocked through a net that also drives a slice's clock pin
# The slices' timing views give their clock pin the load of the pin alone,
# while flat timing sees the clock wiring inside the slice on the same net.
# On T19 at FF, flat timing read such a register's capture clock up to
# 19.7 ps later than this stage does (behind clock_tap_16, through
# clock_pad_23: 51.2 ps flat, 32.3 ps here), and missed hold by 2.0 ps at
# u_north_band.axi_araddr[43] (behind clock_tap_22) where this stage had
# left +3 ps or more. Hold at these registers aims 13 ps higher here, which
# covers the 12.6 ps between the flat and this stage's hold slack measured
# on enq_qid[2] into the enqueue port's send_qid[2] on T18.
set slice_clock_gap 13.0
proc slice_clock_registers {} {
  global block
  set queue {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm getIoType] eq "INPUT"} {
        lappend queue $net
      }
    }
  }
  set seen [dict create]
  set registers [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master getType] ne "CORE"} continue
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        dict set registers [$inst getName] 1
        continue
      }
      # buffers, inverters and clock gates pass the clock on
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  return $registers
}
set slice_clocked [slice_clock_registers]
if {![dict size $slice_clocked]} {
  error "top_swap: no register is clocked through a slice clock net"
}
puts "top_swap: [dict size $slice_clocked] registers clocked through a net that drives a slice clock pin"
# the hold aim of an endpoint
proc hold_aim {endpoint} {
  global final_hold_aim slice_clock_gap slice_clocked
  set iterm [sta::sta_to_db_pin $endpoint]
  if {$iterm ne "NULL" && $iterm ne "" && [dict exists $slice_clocked [[$iterm getInst] getName]]} {
    return [expr {$final_hold_aim + $slice_clock_gap}]
  }
  return $final_hold_aim
}

proc vt_other {master step} {
  global db vt_order
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base vt]} {
    return NULL
  }
  set index [expr {[lsearch $vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $vt_order]} {
    return NULL
  }
  set other [$db findMaster ${base}_ASAP7_75t_[lindex $vt_order $index]]
  if {$other eq "NULL" || ![covers $master $other]} {
    return NULL
  }
  return $other
}
# endpoints under an aim, each with the output pins of its worst path
proc failing_paths {kind aim} {
  set failing {}
  foreach path [find_timing_paths -path_delay $kind -slack_max $aim \
                  -group_path_count 5000 -endpoint_path_count 1] {
    set pins {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      lappend pins $pin
    }
    lappend failing [get_property $path endpoint] $pins
  }
  return $failing
}
# Setup at clock gates
# A clock gate's enable is checked against its own clock pin, which comes
# early in the tree, and the gate's setup time is its largest term: T17's
# north band head gate read -25.2 ps at SS after the patch rounds, from
# axi_rvalid through four SLVT cells, with 72.6 ps of setup in the RVT gate
# (about 43 ps in SLVT at the same slews). The ECO's gate step left it, since
# a faster gate clocks every register behind it earlier and that step keeps a
# swap only where no such register loses setup below its floor. Here the gate
# may take a faster threshold voltage, step by step, and then the driver of
# its clock pin a slower one. A swap stays where the gate's slack grows, the
# worst setup slack over the gate and the registers behind it grows, no pin
# among them with positive setup slack turns negative, and hold at every one
# of their pins keeps the hold aim or gets no worse. The step runs before
# the slew swaps and again after the timing steps (top_swap_timing.tcl),
# which raise setup on the paths into the registers behind the gate: on
# T17, the SLVT gate made one of them negative before those steps and none
# after them.
proc gate_fanout {inst} {
  set found {}
  set queue [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set other [$load getInst]
        if {[dict exists $seen [$other getName]]} continue
        dict set seen [$other getName] 1
        lappend found $other
        set name [[$other getMaster] getName]
        # clock buffers and inverters and further gates pass the clock on
        if {[[$other getMaster] getType] eq "CORE" && ![[$other getMaster] isSequential]
            || [string match ICG* $name]} {
          lappend queue $other
        }
      }
    }
  }
  return $found
}
proc pin_slacks {insts} {
  set slacks {}
  foreach inst $insts {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet [get_name_of_inst $inst]]] {
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {$setup eq "INF" && $hold eq "INF"} continue
      lappend slacks [list $pin $setup $hold]
    }
  }
  return $slacks
}
proc get_name_of_inst {inst} {
  # database names carry the timer's escapes already
  set name [$inst getName]
  if {[llength [get_cells -quiet $name]]} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}
proc gate_swap_keeps {before} {
  global final_hold_aim
  set worst_before 1e30
  set worst_after 1e30
  foreach entry $before {
    lassign $entry pin setup hold
    set new_setup [get_property $pin slack_max]
    set new_hold [get_property $pin slack_min]
    if {$setup ne "INF"} {
      if {$new_setup eq "INF" || ($setup >= 0 && $new_setup < 0)} { return 0 }
      set worst_before [expr {min($worst_before, $setup)}]
      set worst_after [expr {min($worst_after, $new_setup)}]
    }
    if {$hold ne "INF"} {
      if {$new_hold eq "INF" || $new_hold < min($hold, $final_hold_aim)} { return 0 }
    }
  }
  return [expr {$worst_after > $worst_before}]
}
proc gate_step {} {
  global final_setup_aim
  set total 0
  foreach {endpoint pins} [failing_paths max $final_setup_aim] {
    set iterm [sta::sta_to_db_pin $endpoint]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set slack [get_property $endpoint slack_max]
    set start $slack
    # the gate faster, as far as it goes; then its clock driver slower
    set moves {}
    for {set i 0} {$i < 2} {incr i} {
      lappend moves [list $gate 1]
    }
    set clock_pin [$gate findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      foreach driver [[$clock_pin getNet] getITerms] {
        if {[$driver getIoType] eq "OUTPUT"} {
          lappend moves [list [$driver getInst] -1]
        }
      }
    }
    foreach move $moves {
      if {$slack >= $final_setup_aim} break
      lassign $move inst step
      set master [$inst getMaster]
      set other [vt_other $master $step]
      if {$other eq "NULL"} continue
      set before [pin_slacks [concat [list $inst] [gate_fanout $inst]]]
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $other
      set new_slack [get_property $endpoint slack_max]
      set keep [expr {$new_slack > $slack && [gate_swap_keeps $before]}]
      if {!$keep} {
        $inst swapMaster $master
      }
      $inst setDoNotTouch $touch
      puts "top_swap: clock gate [$gate getName]: [$inst getName] [$master getName] -> [$other getName],\
        slack [format %.1f $slack] -> [format %.1f $new_slack] ps, [expr {$keep ? "kept" : "undone"}]"
      if {$keep} {
        set slack $new_slack
        incr total
      }
    }
    puts "top_swap: clock gate [$gate getName] setup [format %.1f $start] -> [format %.1f $slack] ps"
  }
  return $total
}
set gate_swaps [gate_step]
puts "top_swap: $gate_swaps swaps at clock gates"
