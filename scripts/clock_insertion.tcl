# Clock insertion and skew of core_clk through both levels, flat at SS in func mode (sta)

set ::flat_library_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

namespace eval clock_tree {
  variable derates {}
}

# Derates as the SDC sets them
# OpenSTA has no command that reads a derate back, so the global derates
# are recorded on their way in. Install this before read_sdc.
proc clock_tree::record_derates {} {
  if {[info commands ::clock_tree::set_derate] ne ""} return
  rename ::sta::set_timing_derate_cmd ::clock_tree::set_derate
  rename ::sta::unset_timing_derate_cmd ::clock_tree::unset_derate
  proc ::sta::set_timing_derate_cmd {type path_type rf early_late derate} {
    foreach edge [expr {$rf eq "rise_fall" ? {rise fall} : [list $rf]}] {
      dict set ::clock_tree::derates [list $type $path_type $edge $early_late] $derate
    }
    ::clock_tree::set_derate $type $path_type $rf $early_late $derate
  }
  proc ::sta::unset_timing_derate_cmd {} {
    set ::clock_tree::derates {}
    ::clock_tree::unset_derate
  }
}

# The skew limit counts both derates on the clock path, so a session
# without them would pass a tree that fails.
proc clock_tree::check_derates {early late} {
  variable derates
  set missing {}
  foreach type {cell_delay net_delay} {
    foreach edge {rise fall} {
      foreach {early_late expected} [list min $early max $late] {
        set key [list $type clk $edge $early_late]
        if {![dict exists $derates $key] || abs([dict get $derates $key] - $expected) > 1e-6} {
          lappend missing "$type $edge [dict get {min early max late} $early_late] [expr {[dict exists $derates $key] ? [dict get $derates $key] : "unset"}]"
        }
      }
    }
  }
  if {[llength $missing]} {
    flat::fail "clock tree derates are not early $early and late $late: [join $missing ", "]"
  }
}

# Register clock pins of one clock, with the source edge that triggers each
proc clock_tree::sinks {clock_name} {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    flat::fail "$clock_name is not defined"
  }
  sta::worst_slack_cmd max

  # Every register must see some clock. One that sees none would drop out
  # of the skew without a word.
  foreach other [all_clocks] {
    foreach pin [all_registers -clock $other -clock_pins] {
      set clocked($pin) 1
    }
  }
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if {![info exists clocked($pin)]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked]} {
    flat::fail "[llength $unclocked] register clock pins have no clock arrival, first [lrange $unclocked 0 9]"
  }

  set sinks {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock_name -clock_pins] {
      lappend sinks [list $pin $edge]
    }
  }
  if {![llength $sinks]} {
    flat::fail "$clock_name reaches no register"
  }
  return $sinks
}

proc clock_tree::arrival {pin edge early_late} {
  set value [get_property $pin arrival_${early_late}_$edge]
  if {$value eq "" || abs($value) > 1e20} {
    flat::fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Skew over register pairs
# A pair (A, B) counts A's late latency less B's early latency less the CRPR
# credit at the last pin both clock paths share, as OpenSTA takes it. The
# paths are merged into one tree traced back to the clock source, and the
# worst pair is found where branches meet. The trace crosses the slice pins
# on the wire edges of the flat net, because hierarchical pins are no
# vertices of the timing graph.
proc clock_tree::skew {clock_name sinks} {
  set clock [get_clocks $clock_name]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    flat::fail "$clock_name has [llength $sources] source pins, the trace needs exactly one"
  }
  set root [lindex $sources 0]
  set crpr [sta::crpr_enabled]
  set same_pin [expr {[sta::crpr_mode] eq "same_pin"}]
  foreach edge {rise fall} {
    set edge_time($edge) [sta::time_sta_ui [$clock time $edge]]
  }

  # trace to the source
  foreach entry $sinks {
    lassign $entry sink edge
    if {[info exists source_edge($sink)]} {
      flat::fail "[get_full_name $sink] is listed twice"
    }
    set source_edge($sink) $edge
    set node $sink
    while {$node ne $root && ![info exists parent($node)]} {
      set drivers {}
      set edges [[lindex [$node vertices] 0] in_edge_iterator]
      while {[$edges has_next]} {
        set graph_edge [$edges next]
        if {[$graph_edge role] ni {wire combinational} || [$graph_edge is_disabled_constant]} continue
        set from [$graph_edge from_pin]
        if {![sta::is_clock $from]} continue
        set sense [$graph_edge sim_timing_sense]
        if {$sense eq "unknown"} {
          set sense [$graph_edge sense]
        }
        dict lappend drivers $from $sense
      }
      $edges finish
      if {[dict size $drivers] != 1} {
        set names [lmap pin [dict keys $drivers] {get_full_name $pin}]
        flat::fail "the clock path of [get_full_name $sink] does not trace to one driver at [get_full_name $node] (drivers: $names)"
      }
      lassign $drivers from senses
      set sense [lsort -unique $senses]
      if {$sense ni {positive_unate negative_unate}} {
        flat::fail "clock arcs from [get_full_name $from] to [get_full_name $node] are [join $sense " and "]"
      }
      set parent($node) $from
      set invert($node) [expr {$sense eq "negative_unate"}]
      lappend children($from) $node
      set node $from
    }
  }

  # order from the source, with the inversions on the way
  set order [list $root]
  set parity($root) 0
  for {set index 0} {$index < [llength $order]} {incr index} {
    set node [lindex $order $index]
    if {![info exists children($node)]} continue
    foreach child $children($node) {
      set parity($child) [expr {$parity($node) ^ $invert($child)}]
      lappend order $child
    }
  }

  # Each node keeps, per transition at its pin, the latest late latency
  # and the earliest early latency below it. A node with more than one
  # branch pairs them across branches, where one branch holds at most one
  # entry per transition, so the two best of each side are enough.
  set flip {rise fall fall rise}
  set worst ""
  set latencies {}
  foreach node [lreverse $order] {
    set below {}
    set branch 0
    if {[info exists source_edge($node)]} {
      set edge $source_edge($node)
      set pin_edge [expr {$parity($node) ? [dict get $flip $edge] : $edge}]
      set late [expr {[arrival $node $pin_edge max] - $edge_time($edge)}]
      set early [expr {[arrival $node $pin_edge min] - $edge_time($edge)}]
      dict set latencies $node [list $late $early]
      lappend below [list [incr branch] $pin_edge $late $node $early $node]
    }
    if {[info exists children($node)]} {
      foreach child $children($node) {
        incr branch
        dict for {child_edge values} $summary($child) {
          set pin_edge [expr {$invert($child) ? [dict get $flip $child_edge] : $child_edge}]
          lappend below [list $branch $pin_edge {*}$values]
        }
        unset summary($child)
      }
    }

    if {$branch > 1} {
      set credit {}
      foreach edge {rise fall} {
        if {[lsearch -exact -index 1 $below $edge] < 0} continue
        dict set credit $edge [expr {$crpr ? [arrival $node $edge max] - [arrival $node $edge min] : 0.0}]
      }
      dict for {late_edge late_credit} $credit {
        set lates [lsort -real -decreasing -index 2 [lsearch -all -inline -exact -index 1 $below $late_edge]]
        dict for {early_edge early_credit} $credit {
          set earlies [lsort -real -index 4 [lsearch -all -inline -exact -index 1 $below $early_edge]]
          if {$late_edge eq $early_edge} {
            set common $late_credit
          } elseif {$same_pin} {
            set common [expr {min($late_credit, $early_credit)}]
          } else {
            set common 0.0
          }
          foreach late_entry [lrange $lates 0 1] {
            foreach early_entry [lrange $earlies 0 1] {
              if {[lindex $late_entry 0] == [lindex $early_entry 0]} continue
              set value [expr {[lindex $late_entry 2] - [lindex $early_entry 4] - $common}]
              if {$worst eq "" || $value > [dict get $worst skew]} {
                set worst [dict create skew $value crpr $common common $node \
                  launch [lindex $late_entry 3] launch_late [lindex $late_entry 2] \
                  capture [lindex $early_entry 5] capture_early [lindex $early_entry 4] \
                  common_late [arrival $node $late_edge max] common_early [arrival $node $early_edge min]]
              }
            }
          }
        }
      }
    }

    set summary($node) {}
    foreach entry $below {
      lassign $entry branch edge late late_pin early early_pin
      if {[dict exists $summary($node) $edge]} {
        lassign [dict get $summary($node) $edge] kept_late kept_late_pin kept_early kept_early_pin
        if {$late < $kept_late} {
          set late $kept_late
          set late_pin $kept_late_pin
        }
        if {$early > $kept_early} {
          set early $kept_early
          set early_pin $kept_early_pin
        }
      }
      dict set summary($node) $edge [list $late $late_pin $early $early_pin]
    }
  }

  if {$worst eq ""} {
    flat::fail "$clock_name reaches fewer than two registers, so it has no skew"
  }
  dict set worst latencies $latencies
  dict set worst tree_pins [llength $order]
  return $worst
}

proc level_of {pin} {
  if {[regexp {^(g_slice\[\d+\]\.u_slice)/} [get_full_name $pin] -> name]} {
    return $name
  }
  return top
}

proc late_latency {pin} {
  return [clock_tree::arrival $pin rise max]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low $high [expr {$high - $low}]]
}

proc run_insertion {} {
  set started [clock seconds]
  set corner [flat::setting FLAT_CORNER SS]
  set mode [flat::setting FLAT_MODE func]
  set out [flat::setting FLAT_OUT]
  file mkdir $out

  # Limits (ps) and the clock derates they assume
  set insertion_limit [flat::setting CLOCK_INSERTION_LIMIT_PS 590]
  set skew_limit [flat::setting CLOCK_SKEW_LIMIT_PS 100]
  set early_derate 0.95
  set late_derate 1.05

  clock_tree::record_derates
  flat::load_design $corner $mode
  clock_tree::check_derates $early_derate $late_derate
  set sinks [clock_tree::sinks core_clk]
  set result [clock_tree::skew core_clk $sinks]
  set latencies [dict get $result latencies]

  # register sinks per level
  set registers {}
  dict for {pin values} $latencies {
    dict lappend registers [level_of $pin] [list $pin {*}$values]
  }
  set levels [list top]
  for {set index 0} {$index < $flat::slice_count} {incr index} {
    lappend levels [flat::instance_name $index]
  }
  foreach level $levels {
    if {![dict exists $registers $level]} {
      flat::fail "core_clk reaches no register of $level"
    }
  }

  # SRAM clock pins
  set macros {}
  foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf] || [get_property $inst ref_name] ni $flat::macro_cells} continue
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
        dict lappend macros [level_of $pin] [list $pin [late_latency $pin] [clock_tree::arrival $pin rise min]]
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
    dict set pin_arrivals $level [tcl::mathfunc::max {*}[lmap load $loads {late_latency $load}]]
  }

  # table per level
  set csv [open $out/clock_insertion.csv w]
  puts $csv "level,sink,kind,latency_ps,early_ps"
  set all_sinks {}
  set latest {}
  puts ""
  puts "Clock insertion of core_clk, mode $mode, corner $corner, late derate applied (ps)"
  puts [format "  %-20s %-9s %6s %8s %8s %8s %8s" level sinks count min max spread "clk pin"]
  foreach level $levels {
    foreach {kind source} [list registers $registers macros $macros] {
      if {![dict exists $source $level]} continue
      set values {}
      foreach entry [dict get $source $level] {
        lassign $entry pin late early
        lappend values $late
        puts $csv "$level,[get_full_name $pin],$kind,[format %.2f $late],[format %.2f $early]"
        if {$latest eq "" || $late > [lindex $latest 1]} {
          set latest [list [get_full_name $pin] $late]
        }
      }
      lappend all_sinks {*}$values
      lassign [spread $values] count low high width
      set pin_arrival [expr {$kind eq "registers" && [dict exists $pin_arrivals $level] ? [format %.1f [dict get $pin_arrivals $level]] : ""}]
      puts [format "  %-20s %-9s %6d %8.1f %8.1f %8.1f %8s" $level $kind $count $low $high $width $pin_arrival]
    }
  }
  close $csv

  set skew [dict get $result skew]
  lassign [spread $all_sinks] sink_count sink_low insertion sink_spread
  puts ""
  puts [format "  insertion, every sink     %8.1f ps at %s (limit %s)" $insertion [lindex $latest 0] $insertion_limit]
  puts [format "  skew, %6d registers     %8.1f ps, late minus early less CRPR over register pairs (limit %s)" \
          [dict size $latencies] $skew $skew_limit]
  puts [format "    launch   %8.1f ps late at %s" [dict get $result launch_late] [get_full_name [dict get $result launch]]]
  puts [format "    capture  %8.1f ps early at %s" [dict get $result capture_early] [get_full_name [dict get $result capture]]]
  puts [format "    CRPR     %8.1f ps at %s (arrival %.1f late, %.1f early)" [dict get $result crpr] \
          [get_full_name [dict get $result common]] [dict get $result common_late] [dict get $result common_early]]
  puts [format "  spread with SRAM pins     %8.1f ps" $sink_spread]
  puts "Derates on the clock tree early $early_derate and late $late_derate, CRPR [expr {[sta::crpr_enabled] ? "on ([sta::crpr_mode])" : "off, no credit taken"}], [dict get $result tree_pins] tree pins"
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

# A test sets clock_library_only and calls the clock_tree procs on its own design
if {![info exists ::clock_library_only]} {
  if {[catch run_insertion message]} {
    puts $::errorInfo
    flat::fail $message
  }
  exit 0
}
