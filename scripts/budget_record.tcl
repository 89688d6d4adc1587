# Slice port budgets before and after a rebudget, beside the flat slack of every copy (tclsh)
# tclsh scripts/budget_record.tcl -flat DIR -before SDC -after SDC -out CSV [-before_name TEXT] [-after_name TEXT] [-rows port|bit]

set slice_count 8
set modes {func shift}
set corners {SS FF}

proc fail {message} {
  puts stderr "FAIL: $message"
  exit 1
}

# arguments
set options {-before_name "" -after_name "" -rows port}
if {[llength $argv] % 2} {
  fail "usage: budget_record.tcl -flat DIR -before SDC -after SDC -out CSV \[-before_name TEXT\] \[-after_name TEXT\] \[-rows port|bit\]"
}
foreach {name value} $argv {
  if {$name ni {-flat -before -after -out -before_name -after_name -rows}} {
    fail "unknown option $name"
  }
  dict set options $name $value
}
foreach name {-flat -before -after -out} {
  if {![dict exists $options $name] || [dict get $options $name] eq ""} {
    fail "$name is not given"
  }
}
set flat_dir [dict get $options -flat]
set row_kind [dict get $options -rows]
if {$row_kind ni {port bit}} {
  fail "-rows is $row_kind, not port or bit"
}
foreach side {before after} {
  set sdc_path($side) [dict get $options -$side]
  set sdc_name($side) [dict get $options -${side}_name]
  if {$sdc_name($side) eq ""} {
    set sdc_name($side) $sdc_path($side)
  }
}

# Delays of one SDC in one mode
# The SDC runs in an interpreter of its own where every constraint command
# it may use is a stub, so a command outside that set stops the record.
# Port delays come back as {direction max|min value patterns}.
proc read_budgets {path mode} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "missing file $path"
  }
  set sdc [interp create]
  $sdc eval {
    set ::delays {}
    foreach command {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate
                     set_case_analysis set_driving_cell set_load} {
      proc $command {args} {}
    }
    foreach command {get_clocks all_clocks get_lib_cells all_inputs all_outputs} {
      proc $command {args} { return [list [lindex [info level 0] 0] {*}$args] }
    }
    proc get_ports {args} {
      set patterns {}
      foreach arg $args {
        if {[string match -* $arg]} { error "get_ports $arg is not supported" }
        lappend patterns {*}$arg
      }
      return $patterns
    }
    # Unbraced bus subscripts such as scan_in[*] are words in sta, not commands.
    proc bus_subscript {args} {
      if {[llength $args] == 1 && [regexp {^(\*|\d+|\d+:\d+)$} [lindex $args 0]]} {
        return "\[[lindex $args 0]\]"
      }
      error "invalid command name \"[lindex $args 0]\""
    }
    namespace unknown bus_subscript
    rename source tcl_source
    proc source {path} {
      if {[file tail [file dirname $path]] ne "signoff" || [file tail $path] ne "sdc.tcl"} {
        error "source $path is not supported"
      }
      proc ::at_mean_arrival {clock} { return [list -clock $clock] }
    }
    proc port_delay {direction arguments} {
      set sides {}
      set ports ""
      set value ""
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set arg [lindex $arguments $index]
        switch -- $arg {
          -clock - -reference_pin { incr index }
          -max { lappend sides max }
          -min { lappend sides min }
          -add_delay {}
          default {
            if {[string match -* $arg] && ![string is double -strict $arg]} {
              error "set_${direction}_delay $arg is not supported"
            }
            if {$value eq ""} {
              set value $arg
            } elseif {$ports eq ""} {
              set ports $arg
            } else {
              error "set_${direction}_delay has more than one port list"
            }
          }
        }
      }
      if {![string is double -strict $value] || ![llength $ports]} {
        error "set_${direction}_delay $arguments: no delay or no ports"
      }
      if {![llength $sides]} {
        set sides {max min}
      }
      foreach side $sides {
        lappend ::delays [list $direction $side $value $ports]
      }
    }
    proc set_input_delay {args} { port_delay input $args }
    proc set_output_delay {args} { port_delay output $args }
  }
  $sdc eval [list set ::env(SIGNOFF_MODE) $mode]
  if {[catch {$sdc eval [list tcl_source $path]} message]} {
    fail "$path in mode $mode: $message"
  }
  set delays [$sdc eval {set ::delays}]
  interp delete $sdc
  return $delays
}

# get_ports patterns match bus bits literally, with * and ? as wildcards
proc pattern_regexp {pattern} {
  set expression ""
  foreach char [split $pattern ""] {
    switch -- $char {
      * { append expression .* }
      ? { append expression . }
      default { append expression [regsub -all {[][\\.^$+(){}|]} $char {\\&}] }
    }
  }
  return "^$expression\$"
}

# Slacks per session
set slack {}
set port_list {}
foreach mode $modes {
  foreach corner $corners {
    set session ${mode}_$corner
    set path [file join $flat_dir ${session}_ports.csv]
    if {![file isfile $path] || ![file readable $path]} {
      fail "missing file $path"
    }
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines 0] ne "instance,port,setup_slack_ps,hold_slack_ps"} {
      fail "$path: unexpected header [lindex $lines 0]"
    }
    set number 1
    foreach line [lrange $lines 1 end] {
      incr number
      set fields [split $line ,]
      if {[llength $fields] != 4} {
        fail "$path line $number: expected 4 fields: $line"
      }
      lassign $fields instance port setup hold
      if {![regexp {^g_slice\[(\d+)\]\.u_slice$} $instance -> index] || $index >= $slice_count || $port eq ""} {
        fail "$path line $number: no slice pin: $line"
      }
      foreach value [list $setup $hold] {
        if {$value ne "" && ![string is double -strict $value]} {
          fail "$path line $number: slack is no number: $line"
        }
      }
      if {[dict exists $slack $session $index $port]} {
        fail "$path line $number: $instance/$port appears twice"
      }
      dict set slack $session $index $port [list $setup $hold]
      if {$session eq "func_SS" && $index == 0} {
        lappend port_list $port
      }
    }
  }
}

# Every session holds the same pins in all eight copies.
# Empty cells: budgets of a pin the SDC gives no delay (clk, scan_en, test_mode), slacks where no copy of the pin has a timing path in a session
set port_list [lsort -dictionary $port_list]
if {![llength $port_list]} {
  fail "[file join $flat_dir func_SS_ports.csv] has no pin of g_slice\[0\].u_slice"
}
dict for {session instances} $slack {
  for {set index 0} {$index < $slice_count} {incr index} {
    set instance "g_slice\[$index\].u_slice"
    if {![dict exists $instances $index]} {
      fail "${session}_ports.csv has no pin of $instance"
    }
    set ports [lsort -dictionary [dict keys [dict get $instances $index]]]
    if {$ports eq $port_list} continue
    foreach port $port_list {
      if {![dict exists $instances $index $port]} {
        fail "${session}_ports.csv has no $instance/$port"
      }
    }
    foreach port $ports {
      if {$port ni $port_list} {
        fail "${session}_ports.csv has $instance/$port, which g_slice\[0\].u_slice lacks in func_SS"
      }
    }
  }
  foreach port $port_list {
    foreach check {setup hold} column {0 1} {
      set empty {}
      for {set index 0} {$index < $slice_count} {incr index} {
        if {[lindex [dict get $instances $index $port] $column] eq ""} {
          lappend empty $index
        }
      }
      if {[llength $empty] && [llength $empty] < $slice_count} {
        fail "${session}_ports.csv: $check slack of $port is empty in slices [join $empty ", "] but not in the others"
      }
    }
  }
}

# Budgets per pin
set budget {}
foreach side {before after} {
  foreach mode $modes {
    foreach delay [read_budgets $sdc_path($side) $mode] {
      lassign $delay direction early_late value patterns
      foreach pattern $patterns {
        set expression [pattern_regexp $pattern]
        set matched [lsearch -all -inline -regexp $port_list $expression]
        if {![llength $matched]} {
          fail "$sdc_path($side) in mode $mode: $pattern matches no slice pin in the flat slacks"
        }
        foreach port $matched {
          if {[dict exists $budget $side $mode $port direction] && [dict get $budget $side $mode $port direction] ne $direction} {
            fail "$sdc_path($side) in mode $mode: $port has both an input and an output delay"
          }
          dict set budget $side $mode $port direction $direction
          dict set budget $side $mode $port $early_late $value
        }
      }
    }
  }
}

# Record
# A row holds a port and the worst slack of its bits, or with -rows bit one
# pin. Shift rows follow the func rows and have the same columns.
proc worst {values} {
  if {![llength $values]} {
    return ""
  }
  return [lindex [lsort -real $values] 0]
}

set rows_of {}
foreach port $port_list {
  set key [expr {$row_kind eq "bit" ? $port : [regsub {\[\d+\]$} $port ""]}]
  dict lappend rows_of $key $port
}

set header {mode port direction before_max_ps before_min_ps after_max_ps after_min_ps}
foreach corner $corners {
  for {set index 0} {$index < $slice_count} {incr index} {
    lappend header [string tolower $corner]_slice${index}_setup_ps [string tolower $corner]_slice${index}_hold_ps
  }
}
set rows {}
foreach mode $modes {
  dict for {key ports} $rows_of {
    set budget_cells {}
    foreach port $ports {
      set direction ""
      set cells {}
      foreach side {before after} {
        set entry [expr {[dict exists $budget $side $mode $port] ? [dict get $budget $side $mode $port] : {}}]
        if {[dict exists $entry direction]} {
          if {$direction ne "" && $direction ne [dict get $entry direction]} {
            fail "$port is an [dict get $entry direction] in $sdc_path($side) but an $direction before (mode $mode)"
          }
          set direction [dict get $entry direction]
        }
        foreach early_late {max min} {
          if {[dict exists $entry direction] && ![dict exists $entry $early_late]} {
            fail "$sdc_path($side) in mode $mode: $port has no $early_late delay"
          }
          lappend cells [expr {[dict exists $entry $early_late] ? [dict get $entry $early_late] : ""}]
        }
      }
      dict set budget_cells [list $direction {*}$cells] $port
    }
    if {[dict size $budget_cells] > 1} {
      fail "bits of $key have different budgets in mode $mode: [join [dict values $budget_cells] ", "], so the record needs -rows bit"
    }

    set row [list $mode $key {*}[lindex [dict keys $budget_cells] 0]]
    foreach corner $corners {
      for {set index 0} {$index < $slice_count} {incr index} {
        set setups {}
        set holds {}
        foreach port $ports {
          lassign [dict get $slack ${mode}_$corner $index $port] setup hold
          if {$setup ne ""} {
            lappend setups $setup
          }
          if {$hold ne ""} {
            lappend holds $hold
          }
        }
        lappend row [worst $setups] [worst $holds]
      }
    }
    lappend rows [join $row ,]
  }
}

set out [dict get $options -out]
set channel [open $out.part w]
puts $channel "# Generated by scripts/budget_record.tcl from $sdc_name(before) (before) and $sdc_name(after) (after) with the flat slacks in [file join $flat_dir MODE_CORNER_ports.csv] for func and shift at SS and FF; one row per [expr {$row_kind eq "bit" ? "pin" : "port with the worst slack of its bits"}]"
puts $channel [join $header ,]
puts $channel [join $rows \n]
close $channel
file rename -force $out.part $out
puts "Budget record of [dict size $rows_of] slice [expr {$row_kind eq "bit" ? "pins" : "ports"}] in [llength $modes] modes written to $out"
