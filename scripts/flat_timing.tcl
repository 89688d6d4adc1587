# Flat setup and hold of parma_tqm with the slice netlist in every g_slice instance (sta)

namespace eval flat {
  variable slice_count 8
  variable physical_only {TAPCELL_* FILLER* DECAP*}
  variable macro_cells {fakeram_256x128 fakeregfile_64x64}
  variable root [file normalize [file join [file dirname [info script]] ..]]
}

proc flat::fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc flat::setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc flat::need_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "missing file $path"
  }
  return $path
}

proc flat::instance_name {index} {
  return "g_slice\[$index\].u_slice"
}

# Liberty of one corner, as the flow reads it
proc flat::read_libraries {corner} {
  if {$corner ni {SS FF}} {
    fail "corner $corner is neither SS nor FF"
  }
  set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
  suppress_msg 1212
  foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                    OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}VT_${corner}_nldm_220123.lib] {
      read_liberty [need_file $lib_dir/asap7sc7p5t_$name]
    }
  }
  # The SRAM models exist at the typical corner only, so they are read
  # unchanged at SS and FF.
  read_liberty [need_file $lib_dir/fakeram_256x128.lib]
  read_liberty [need_file $lib_dir/fakeregfile_64x64.lib]
}

# Netlists and link
proc flat::link {top_netlist slice_netlist} {
  variable slice_count
  variable physical_only
  read_verilog [need_file $top_netlist]
  read_verilog [need_file $slice_netlist]
  if {![link_design parma_tqm]} {
    fail "parma_tqm does not link"
  }

  # Cells without Liberty become black boxes. Only physical cells may.
  set black_boxes {}
  foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf] || [$inst liberty_cell] ne "NULL"} continue
    set cell [get_property $inst ref_name]
    set physical 0
    foreach pattern $physical_only {
      if {[string match $pattern $cell]} { set physical 1 }
    }
    if {!$physical} { dict incr black_boxes $cell }
  }
  if {[dict size $black_boxes]} {
    fail "cells without timing model: $black_boxes"
  }

  for {set index 0} {$index < $slice_count} {incr index} {
    set name [instance_name $index]
    set inst [get_cells -quiet $name]
    if {$inst eq ""} {
      fail "slice instance $name is missing"
    }
    if {[get_property $inst ref_name] ne "tqm_slice" || [$inst is_leaf]} {
      fail "$name is not linked to the tqm_slice netlist"
    }
  }
  set extra [expr {[llength [get_cells -quiet -filter "ref_name==tqm_slice" *]] - $slice_count}]
  if {$extra != 0} {
    fail "expected $slice_count tqm_slice instances at the top, found [expr {$extra + $slice_count}]"
  }
}

# Parasitics
# The top's SPEF must come first, because reading a top net replaces its
# network, and the slice SPEFs then add their part of every net that
# crosses a slice pin.
proc flat::read_parasitics {top_spef slice_spefs} {
  variable slice_count
  if {[llength $slice_spefs] == 1} {
    set slice_spefs [lrepeat $slice_count [lindex $slice_spefs 0]]
  }
  if {[llength $slice_spefs] != $slice_count} {
    fail "expected 1 or $slice_count slice SPEF files, got [llength $slice_spefs]"
  }
  foreach spef [concat [list $top_spef] $slice_spefs] {
    need_file $spef
  }

  if {![read_spef $top_spef]} {
    fail "read_spef $top_spef failed"
  }
  for {set index 0} {$index < $slice_count} {incr index} {
    set spef [lindex $slice_spefs $index]
    if {![read_spef -path [instance_name $index] $spef]} {
      fail "read_spef -path [instance_name $index] $spef failed"
    }
  }
}

# Annotation
# A driver whose pin has no net, or whose net reaches no load (CTS dummy
# loads, unused input ports), carries no wire, so it is counted and
# allowed. Every other unannotated driver fails.
proc flat::check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]

  set counts {}
  set drivers {}
  set section ""
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      dict set counts unannotated $count
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      dict set counts partial $count
      set section partial
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
      lappend drivers $section $name
    } else {
      fail "unexpected line in the annotation report: $line"
    }
  }
  foreach key {unannotated partial} {
    if {![dict exists $counts $key]} {
      fail "the annotation report has no $key count"
    }
  }

  set loadless 0
  set missing {}
  foreach {section name} $drivers {
    if {$section eq "partial"} {
      lappend missing "$name (partly)"
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      if {[llength $port] == 1} {
        set pin [sta::get_port_pin $port]
      }
    }
    if {[llength $pin] != 1} {
      fail "annotation report names $name, which is no pin"
    }
    if {[load_count $pin] == 0} {
      incr loadless
    } else {
      lappend missing $name
    }
  }
  set listed [expr {[dict get $counts unannotated] + [dict get $counts partial]}]
  if {[llength $drivers] / 2 != $listed} {
    fail "annotation report lists [expr {[llength $drivers] / 2}] drivers but counts $listed"
  }
  puts "Parasitics: $listed drivers without SPEF, $loadless of them drive no load"
  if {[llength $missing]} {
    fail "[llength $missing] driven nets have no parasitics, first [lrange $missing 0 9]"
  }
}

proc flat::pin_net {pin} {
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port]} {
    set net [[$pin term] net]
  }
  return $net
}

proc flat::load_count {pin} {
  set net [pin_net $pin]
  if {$net eq "NULL"} {
    return 0
  }
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load]} {
      incr count
    } elseif {[$other is_top_level_port] && [get_property $other direction] eq "output"} {
      incr count
    }
  }
  $pins finish
  return $count
}

# Constraints
# Clock reconvergence pessimism removal nearly triples the memory of the
# flat session (about 13 GB against 5 GB with the placed data). FLAT_CRPR=0
# turns it off where memory is short. The analysis is then pessimistic by
# the derate on the common clock path, so a pass still holds and a miss
# must be confirmed with CRPR.
proc flat::read_constraints {mode} {
  variable root
  if {$mode ni {func shift}} {
    fail "mode $mode is neither func nor shift"
  }
  set ::sta_crpr_enabled [setting FLAT_CRPR 1]
  puts "CRPR [expr {$::sta_crpr_enabled ? "on" : "off, pessimistic"}]"
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc [need_file $root/constraints/parma_tqm.sdc]
}

# Every design the scripts time, up to the constraints
proc flat::load_design {corner mode} {
  read_libraries $corner
  link [setting FLAT_TOP_NETLIST] [setting FLAT_SLICE_NETLIST]
  read_parasitics [setting FLAT_TOP_SPEF] [setting FLAT_SLICE_SPEFS]
  check_annotation
  read_constraints $mode
}

proc flat::ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Far-side loads of a slice pin
# Every path through a slice pin reaches one of the loads on the other
# side of the boundary, so the worst slack at those loads is the worst
# slack through the pin.
proc flat::far_loads {hier_pin} {
  set loads {}
  if {[get_property $hier_pin direction] eq "input"} {
    set net [[$hier_pin term] net]
    if {$net eq "NULL"} {
      return {}
    }
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_leaf] && [$pin is_load]} {
        lappend loads $pin
      }
    }
    $pins finish
    return $loads
  }

  set net [$hier_pin net]
  if {$net eq "NULL"} {
    return {}
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin eq $hier_pin} continue
    if {[$pin is_leaf] && [$pin is_load]} {
      set owner [get_full_name [$pin instance]]
      if {![string match "[instance_prefix $hier_pin]*" $owner]} {
        lappend loads $pin
      }
    } elseif {[$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

proc flat::instance_prefix {hier_pin} {
  return "[get_full_name [$hier_pin instance]]/"
}

proc flat::worst {values} {
  set finite {}
  foreach value $values {
    if {$value ne "" && abs($value) < 1e20} {
      lappend finite $value
    }
  }
  if {![llength $finite]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$finite]
}

proc flat::port_group {port} {
  foreach {group patterns} {
    enq {enq_*}
    deq {deq_*}
    ar/r {ar_* r_*}
    wr/b {wr_* b_*}
    cfg/evt {cfg_* evt_* time_now* init_done}
    scan {scan_*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return other
}

proc flat::show {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

# Slack per slice pin
# The clock pin's slack is that of every path its tree launches, so it is
# written to the CSV but left out of the tables.
proc flat::port_slacks {csv_path} {
  variable slice_count
  set csv [open $csv_path w]
  puts $csv "instance,port,setup_slack_ps,hold_slack_ps"
  set result {}
  for {set index 0} {$index < $slice_count} {incr index} {
    set name [instance_name $index]
    set pins [[get_cells $name] pin_iterator]
    while {[$pins has_next]} {
      set hier_pin [$pins next]
      set port [$hier_pin port_name]
      set setup {}
      set hold {}
      foreach load [far_loads $hier_pin] {
        lappend setup [get_property $load slack_max]
        lappend hold [get_property $load slack_min]
      }
      set setup [worst $setup]
      set hold [worst $hold]
      puts $csv "$name,$port,[expr {$setup eq "" ? "" : [format %.2f $setup]}],[expr {$hold eq "" ? "" : [format %.2f $hold]}]"
      dict lappend result $name [list $port $setup $hold]
    }
    $pins finish
  }
  close $csv
  return $result
}

proc flat::summary {mode corner setup hold ports} {
  puts ""
  puts "Flat timing, mode $mode, corner $corner"
  puts [format "  worst setup slack %8.1f ps" $setup]
  puts [format "  worst hold slack  %8.1f ps" $hold]

  puts ""
  puts "Worst slice pin per instance (ps)"
  puts [format "  %-20s %-22s %8s   %-22s %8s" instance "setup pin" slack "hold pin" slack]
  dict for {name rows} $ports {
    set setup_port "-"; set setup_worst ""
    set hold_port "-"; set hold_worst ""
    foreach row $rows {
      lassign $row port port_setup port_hold
      if {$port eq "clk"} continue
      if {$port_setup ne "" && ($setup_worst eq "" || $port_setup < $setup_worst)} {
        set setup_worst $port_setup; set setup_port $port
      }
      if {$port_hold ne "" && ($hold_worst eq "" || $port_hold < $hold_worst)} {
        set hold_worst $port_hold; set hold_port $port
      }
    }
    puts [format "  %-20s %-22s %8s   %-22s %8s" $name $setup_port [show $setup_worst] $hold_port [show $hold_worst]]
  }

  set groups {enq deq ar/r wr/b cfg/evt scan other}
  puts ""
  puts "Worst slack per pin group, setup / hold (ps)"
  set header [format "  %-20s" instance]
  foreach group $groups {
    append header [format " %15s" $group]
  }
  puts $header
  dict for {name rows} $ports {
    set setup_by {}
    set hold_by {}
    foreach row $rows {
      lassign $row port port_setup port_hold
      if {$port eq "clk"} continue
      set group [port_group $port]
      dict lappend setup_by $group $port_setup
      dict lappend hold_by $group $port_hold
    }
    set line [format "  %-20s" $name]
    foreach group $groups {
      set group_setup [expr {[dict exists $setup_by $group] ? [worst [dict get $setup_by $group]] : ""}]
      set group_hold [expr {[dict exists $hold_by $group] ? [worst [dict get $hold_by $group]] : ""}]
      append line [format " %15s" "[show $group_setup]/[show $group_hold]"]
    }
    puts $line
  }
}

# Routed delay of the rst_n gate paths to the AXI valids and readies, which
# the SDC bounds by a max delay. Each port must have exactly this path:
# a port that no constrained path from rst_n reaches fails.
namespace eval flat {
  variable reset_axi_ports {axi_awvalid axi_wvalid axi_arvalid axi_bready axi_rready}
}

proc flat::reset_axi_paths {csv_path} {
  variable reset_axi_ports
  set source [get_ports -quiet rst_n]
  if {$source eq ""} {
    fail "reset paths: no port rst_n"
  }
  set rows {}
  foreach name $reset_axi_ports {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      fail "reset paths: no port $name"
    }
    set ends [find_timing_paths -from $source -to $port -path_delay max -group_path_count 1]
    if {[llength $ends] != 1} {
      fail "reset paths: no constrained path from rst_n to $name"
    }
    set end [lindex $ends 0]
    if {![$end is_path_delay]} {
      fail "reset paths: the path from rst_n to $name is not bounded by a max delay"
    }
    set arrival [ps [$end data_arrival_time]]
    set required [ps [$end data_required_time]]
    set slack [ps [$end slack]]
    if {abs($arrival) > 1e20 || abs($required) > 1e20} {
      fail "reset paths: path from rst_n to $name is unconstrained"
    }
    lappend rows [list $name $arrival $required $slack]
  }
  file mkdir [file dirname $csv_path]
  set csv [open $csv_path w]
  puts $csv "port,delay_ps,required_ps,slack_ps"
  puts ""
  puts "rst_n gate paths (ps)"
  puts [format "  %-12s %8s %8s %8s" port delay required slack]
  foreach row $rows {
    lassign $row name arrival required slack
    puts $csv [format "%s,%.1f,%.1f,%.1f" $name $arrival $required $slack]
    puts [format "  %-12s %8.1f %8.1f %8.1f" $name $arrival $required $slack]
  }
  close $csv
  return $rows
}

# One session covers one corner and one mode. The SDC measures the clock
# arrival while it is read, and a second mode in the same session would
# join that measurement.
proc flat::run_timing {} {
  set started [clock seconds]
  set corner [setting FLAT_CORNER]
  set mode [setting FLAT_MODE]
  set out [setting FLAT_OUT]
  file mkdir $out

  load_design $corner $mode

  set setup [ps [sta::worst_slack_cmd max]]
  set hold [ps [sta::worst_slack_cmd min]]
  if {abs($setup) > 1e20 || abs($hold) > 1e20} {
    fail "no constrained path in mode $mode"
  }
  report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
  # every endpoint within 10 ps of a miss, so that a mend sees all of them
  puts "Endpoints under 10 ps of setup slack"
  report_checks -path_delay max -format end -group_path_count 100 -endpoint_path_count 1 -slack_max 10 -digits 1
  puts "Endpoints under 10 ps of hold slack"
  report_checks -path_delay min -format end -group_path_count 100 -endpoint_path_count 1 -slack_max 10 -digits 1

  set csv $out/${mode}_${corner}_ports.csv
  set ports [port_slacks $csv]
  summary $mode $corner $setup $hold $ports
  if {$mode eq "func"} {
    reset_axi_paths $out/${mode}_${corner}_reset_axi.csv
  }
  puts ""
  puts "Pin slacks written to $csv"
  puts "Run time [expr {[clock seconds] - $started}] s"

  if {$setup < 0 || $hold < 0} {
    fail [format "negative slack in mode %s at %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
  }
  puts "PASS: flat timing, mode $mode, corner $corner"
}

# clock_insertion.tcl sets flat_library_only and uses the procs only
if {![info exists ::flat_library_only]} {
  if {[catch flat::run_timing message]} {
    puts $::errorInfo
    flat::fail $message
  }
  exit 0
}
