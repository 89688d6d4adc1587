# Last top ECO, timing steps after the slew swaps (sourced by top_swap.tcl)
#
# T15's sign-off read setup -3.4 ps at SS on six AXI read data inputs into
# the north band's skid register and hold -1.5 ps at FF on three slice 0
# outputs into station 0's write stage, where this stage's own extraction
# read setup at least +4.1 ps and the same hold. So setup aims higher here
# than at the earlier ECO. Every change is a threshold voltage of the same
# layout (covers in top_swap.tcl), so every wire stays as routed. The aims
# (12 ps of setup, 3 ps of hold and 16 ps at registers clocked through a
# slice clock net), vt_other and failing_paths are set in
# top_swap_gates.tcl, which runs before the slew swaps.

# Logic, delay cells and flip-flops off the clock tree; not latches, clock
# gates or macros (clock gates have a step of their own, top_swap_gates.tcl).
proc vt_swappable {iterm} {
  if {$iterm eq "NULL" || $iterm eq ""} { return 0 }
  set master [[$iterm getInst] getMaster]
  if {[regexp {^(DHL|DLL|ICG)} [$master getName]] || [$master getType] ne "CORE"} { return 0 }
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [$net getSigType] ne "CLOCK"}]
}
# One step: each cell on a failing path may take the next threshold voltage
# (faster for setup, slower for hold), kept where the endpoint gains and, at
# the cell, setup and hold keep their aims or get no worse, and its loads
# stay under 300 ps or get no worse.
proc timing_step {kind} {
  global final_setup_aim final_hold_aim
  if {$kind eq "max"} {
    set aim $final_setup_aim
    set step 1
    set property slack_max
  } else {
    global slice_clock_gap
    set aim [expr {$final_hold_aim + $slice_clock_gap}]
    set step -1
    set property slack_min
  }
  set total 0
  for {set round 1} {$round <= 3} {incr round} {
    set failing [failing_paths $kind $aim]
    set round_swaps 0
    set under 0
    foreach {endpoint pins} $failing {
      set slack [get_property $endpoint $property]
      set end_aim [expr {$kind eq "max" ? $aim : [hold_aim $endpoint]}]
      if {$slack >= $end_aim} continue
      incr under
      # For hold the cells nearest the endpoint come first; for setup the
      # endpoint's own flip-flop comes last (a faster one needs less setup).
      if {$kind eq "min"} {
        set pins [lreverse $pins]
      } else {
        set own [cell_pins $endpoint output]
        if {[llength $own]} { lappend pins [lindex $own 0] }
      }
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {![vt_swappable $iterm]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set other [vt_other $master $step]
        if {$other eq "NULL"} continue
        set inputs [cell_pins $pin input]
        set outputs [cell_pins $pin output]
        set setup_in [worst_slack $inputs slack_max]
        set setup_out [worst_slack $outputs slack_max]
        set hold_in [worst_slack $inputs slack_min]
        set hold_out [worst_slack $outputs slack_min]
        set slew [worst_load_slew $pin]
        set touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $other
        set new_slack [get_property $endpoint $property]
        set keep [expr {$new_slack > $slack
          && [worst_slack $inputs slack_max] >= min($setup_in, $final_setup_aim)
          && [worst_slack $outputs slack_max] >= min($setup_out, $final_setup_aim)
          && [worst_slack $inputs slack_min] >= min($hold_in, $final_hold_aim)
          && [worst_slack $outputs slack_min] >= min($hold_out, $final_hold_aim)
          && [worst_load_slew $pin] <= max($slew, 300.0)}]
        if {!$keep} {
          $inst swapMaster $master
        }
        $inst setDoNotTouch $touch
        if {!$keep} continue
        set slack $new_slack
        incr round_swaps
        if {$slack >= $end_aim} break
      }
    }
    puts "top_swap: $kind round $round, $under endpoints under their aim, $round_swaps swaps"
    incr total $round_swaps
    if {!$round_swaps} break
  }
  return $total
}
set setup_swaps [timing_step max]
set hold_swaps [timing_step min]
# The clock gate step again, now that the paths into the registers behind a
# gate have gained setup, and the timing steps once more after a gate swap.
set late_gate_swaps [gate_step]
puts "top_swap: $late_gate_swaps swaps at clock gates after the timing steps"
if {$late_gate_swaps} {
  incr setup_swaps [timing_step max]
  incr hold_swaps [timing_step min]
}
puts "top_swap: $setup_swaps cells to a faster threshold voltage for setup, $hold_swaps to a slower one for hold"
