# Clock insertion and skew of core_clk through both levels, flat at SS in func mode (sta)

set ::flat_library_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Limits, late derate applied (ps)
set insertion_limit 590
set skew_limit 100
if {[info exists ::env(CLOCK_INSERTION_LIMIT_PS)]} {
  set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS)
}
if {[info exists ::env(CLOCK_SKEW_LIMIT_PS)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
}

proc level_of {pin} {
  if {[regexp {^(g_slice\[\d+\]\.u_slice)/} [get_full_name $pin] -> name]} {
    return $name
  }
  return top
}

# The latency of a sink is its late arrival from the clk port, so it
# carries the SDC's 5% late derate. Skew is the spread over the registers
# of the top and all eight slices. The SRAM clock pins are listed beside
# them and count for insertion only.
proc latency {pin edge clock_edge_time} {
  set arrival [get_property $pin arrival_max_$edge]
  if {$arrival eq "" || abs($arrival) > 1e20} {
    flat::fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {$arrival - $clock_edge_time}]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low $high [expr {$high - $low}]]
}

proc run_insertion {} {
  global insertion_limit skew_limit
  set started [clock seconds]
  set corner [flat::setting FLAT_CORNER SS]
  set mode [flat::setting FLAT_MODE func]
  set out [flat::setting FLAT_OUT]
  file mkdir $out

  flat::load_design $corner $mode
  set clock [get_clocks core_clk]
  if {$clock eq ""} {
    flat::fail "core_clk is not defined"
  }
  set period [get_property $clock period]
  sta::worst_slack_cmd max

  # register sinks, by active edge
  set sinks {}
  foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    dict lappend sinks [level_of $pin] [list $pin [latency $pin rise 0]]
  }
  foreach pin [all_registers -fall_clock core_clk -clock_pins] {
    dict lappend sinks [level_of $pin] [list $pin [latency $pin fall [expr {$period / 2.0}]]]
  }
  if {![dict size $sinks]} {
    flat::fail "core_clk reaches no register"
  }
  set levels [list top]
  for {set index 0} {$index < $flat::slice_count} {incr index} {
    lappend levels [flat::instance_name $index]
  }
  foreach level $levels {
    if {![dict exists $sinks $level]} {
      flat::fail "core_clk reaches no register of $level"
    }
  }

  # SRAM clock pins
  set macro_sinks {}
  foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf] || [get_property $inst ref_name] ni $flat::macro_cells} continue
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
        dict lappend macro_sinks [level_of $pin] [list $pin [latency $pin rise 0]]
      }
    }
    $pins finish
  }

  # slice clock pins, at the first cell inside each slice
  set pin_arrivals {}
  foreach level [lrange $levels 1 end] {
    set loads [flat::far_loads [get_pins $level/clk]]
    if {![llength $loads]} {
      flat::fail "$level/clk drives nothing inside the slice"
    }
    dict set pin_arrivals $level [tcl::mathfunc::max {*}[lmap load $loads {latency $load rise 0}]]
  }

  # table per level
  set csv [open $out/clock_insertion.csv w]
  puts $csv "level,sink,kind,latency_ps"
  set all_registers {}
  set all_sinks {}
  set latest {}
  puts ""
  puts "Clock insertion of core_clk, mode $mode, corner $corner, late derate applied (ps)"
  puts [format "  %-20s %-9s %6s %8s %8s %8s %8s" level sinks count min max spread "clk pin"]
  foreach level $levels {
    foreach {kind source} [list registers $sinks macros $macro_sinks] {
      if {![dict exists $source $level]} continue
      set values {}
      foreach entry [dict get $source $level] {
        lassign $entry pin value
        lappend values $value
        puts $csv "$level,[get_full_name $pin],$kind,[format %.2f $value]"
        if {$latest eq "" || $value > [lindex $latest 1]} {
          set latest [list [get_full_name $pin] $value]
        }
      }
      if {$kind eq "registers"} {
        lappend all_registers {*}$values
      }
      lappend all_sinks {*}$values
      lassign [spread $values] count low high width
      set pin_arrival [expr {$kind eq "registers" && [dict exists $pin_arrivals $level] ? [format %.1f [dict get $pin_arrivals $level]] : ""}]
      puts [format "  %-20s %-9s %6d %8.1f %8.1f %8.1f %8s" $level $kind $count $low $high $width $pin_arrival]
    }
  }
  close $csv

  lassign [spread $all_registers] count low high skew
  lassign [spread $all_sinks] sink_count sink_low insertion sink_spread
  puts ""
  puts [format "  insertion, every sink     %8.1f ps at %s (limit %s)" $insertion [lindex $latest 0] $insertion_limit]
  puts [format "  skew, %6d registers     %8.1f ps, %.1f to %.1f (limit %s)" $count $skew $low $high $skew_limit]
  puts [format "  spread with SRAM pins     %8.1f ps" $sink_spread]
  puts "Latencies written to $out/clock_insertion.csv"
  puts "Run time [expr {[clock seconds] - $started}] s"

  set misses {}
  if {$insertion > $insertion_limit} {
    lappend misses [format "insertion %.1f ps over %s ps" $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend misses [format "skew %.1f ps over %s ps" $skew $skew_limit]
  }
  if {[llength $misses]} {
    flat::fail [join $misses ", "]
  }
  puts "PASS: clock insertion and skew"
}

if {[catch run_insertion message]} {
  puts $::errorInfo
  flat::fail $message
}
exit 0
