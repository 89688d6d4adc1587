# Skew of a small clock tree against every register pair, and the check's failures
# CLOCK_SKEW_CASE=CASE sta -no_init -exit tests/cases/clock_skew.tcl
# CASE is pass or chain, or one that must fail: unclocked no_clock no_derate two_sources reconverge xor
# no_register one_register twice no_arrival
set here [file dirname [info script]]
set ::clock_library_only 1
source [file join $here .. .. scripts clock_insertion.tcl]
set case [flat::setting CLOCK_SKEW_CASE pass]

set lib_dir [flat::setting FLOW_HOME]/platforms/asap7/lib/NLDM
foreach name {INVBUF_RVT_SS_nldm_220122.lib.gz SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz} {
  read_liberty [flat::need_file $lib_dir/asap7sc7p5t_$name]
}
read_verilog [flat::need_file $here/clock_skew.v]
link_design [expr {$case eq "chain" ? "skew_chain" : "skew_top"}]

# network edits
switch $case {
  unclocked {
    disconnect_pin clk_east [get_pins top_r2/CLK]
    connect_pin en [get_pins top_r2/CLK]
  }
  reconverge - xor {
    set cell [dict get {reconverge AND2x2_ASAP7_75t_R xor XOR2xp5_ASAP7_75t_R} $case]
    make_instance join [get_lib_cells */$cell]
    make_net clk_join
    connect_pin clk_west [get_pins join/A]
    connect_pin [expr {$case eq "xor" ? "en" : "clk_east"}] [get_pins join/B]
    connect_pin clk_join [get_pins join/Y]
    disconnect_pin clk_east [get_pins top_r2/CLK]
    connect_pin clk_join [get_pins top_r2/CLK]
  }
}

clock_tree::record_derates
switch $case {
  no_clock {}
  two_sources {
    create_clock -name core_clk -period 1250 [get_ports {clk din[0]}]
  }
  no_register {
    create_clock -name other_clk -period 1250 [get_ports clk]
    create_clock -name core_clk -period 1250 [get_ports {din[0]}]
  }
  one_register {
    create_clock -name other_clk -period 1250 [get_ports clk]
    create_clock -name core_clk -period 1250 [get_pins flip/Y]
  }
  default {
    create_clock -name core_clk -period 1250 [get_ports clk]
  }
}
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
if {$case ne "no_derate"} {
  set_timing_derate -early 0.95 -net_delay
}
set_timing_derate -late 1.05 -net_delay
set sta_crpr_enabled 1
if {$case ne "chain"} {
  set_load 6 [get_nets clk_west]
  set_load 3 [get_nets clk_east]
}

clock_tree::check_derates 0.95 1.05
set sinks [clock_tree::sinks core_clk]
switch $case {
  twice {
    lappend sinks [lindex $sinks 0]
  }
  no_arrival {
    clock_tree::arrival [get_pins gate/SE] rise max
  }
}
set result [clock_tree::skew core_clk $sinks]
puts [format "skew %.3f ps: late %.3f at %s, early %.3f at %s, CRPR %.3f at %s (late %.3f, early %.3f)" \
        [dict get $result skew] [dict get $result launch_late] [get_full_name [dict get $result launch]] \
        [dict get $result capture_early] [get_full_name [dict get $result capture]] \
        [dict get $result crpr] [get_full_name [dict get $result common]] \
        [dict get $result common_late] [dict get $result common_early]]

# every ordered pair, from OpenSTA's own clock paths
# The tag of a path names the clock edge at the source.
proc clock_path {pin source_edge early_late} {
  set mark [dict get {rise ^ fall v} $source_edge]
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $early_late]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lrange [$path tag] 3 4] eq [list core_clk $mark]} {
        set found [list $edge [sta::time_sta_ui [$path arrival]] [lreverse [$path pins]]]
      }
    }
    $paths finish
  }
  if {![info exists found]} {
    flat::fail "no $early_late clock path from the $source_edge edge at [get_full_name $pin]"
  }
  return $found
}

set clock [get_clocks core_clk]
set worst ""
foreach launch $sinks {
  lassign $launch launch_pin launch_edge
  lassign [clock_path $launch_pin $launch_edge max] - launch_late launch_pins
  set launch_late [expr {$launch_late - [sta::time_sta_ui [$clock time $launch_edge]]}]
  foreach capture $sinks {
    lassign $capture capture_pin capture_edge
    if {$capture_pin eq $launch_pin} continue
    lassign [clock_path $capture_pin $capture_edge min] - capture_early capture_pins
    set capture_early [expr {$capture_early - [sta::time_sta_ui [$clock time $capture_edge]]}]
    set index 0
    while {[lindex $launch_pins $index] eq [lindex $capture_pins $index]} {
      incr index
    }
    set common [lindex $launch_pins [expr {$index - 1}]]
    lassign [clock_path $common $launch_edge max] - common_late
    lassign [clock_path $common $launch_edge min] - launch_common_early
    lassign [clock_path $common $capture_edge max] - capture_common_late
    lassign [clock_path $common $capture_edge min] - common_early

    # OpenSTA's same_pin rule, the smaller credit where the transitions differ
    set credit [expr {min($common_late - $launch_common_early, $capture_common_late - $common_early)}]
    set skew [expr {$launch_late - $capture_early - $credit}]
    if {$worst eq "" || $skew > [lindex $worst 0]} {
      set worst [list $skew [get_full_name $launch_pin] [get_full_name $capture_pin] [get_full_name $common]]
    }
  }
}
puts [format "every pair: skew %.3f ps from %s to %s, common %s" {*}$worst]
if {abs([lindex $worst 0] - [dict get $result skew]) > 1e-3} {
  flat::fail "the tree's skew differs from the worst pair's"
}
puts "PASS: clock skew of [llength $sinks] registers"
