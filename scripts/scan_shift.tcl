# Scan chains of a placed level, traced for the shift simulation
# openroad -no_init -exit scripts/scan_shift.tcl, with SCAN_DB, SCAN_OUT and SCAN_LEVEL set
set database $::env(SCAN_DB)
set out $::env(SCAN_OUT)

proc fail {message} {
  puts "scan_shift FAIL: $message"
  exit 1
}

if {![file exists $database]} { fail "$database missing" }
read_db $database
set block [ord::get_db_block]
set level [$block getName]
if {$level ne $::env(SCAN_LEVEL)} { fail "$database holds $level, not $::env(SCAN_LEVEL)" }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan endpoints seen from a net through buffers and inverters: scan inputs
# of flops, scan output ports and scan input pins of hardened blocks, each
# with the inversion from the net to it and the cells passed. A flop's output net also feeds
# functional logic, so other ports and pins are passed over.
proc endpoints {net inverted} {
  set found {}
  set seen {}
  set queue [list [list $net $inverted 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted stages
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port $bterm $inverted $stages]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set next [output_net $inst]
      if {[$master isBlock]} {
        if {[string match {scan_in\[*} [[$iterm getMTerm] getName]]} {
          lappend found [list block $iterm $inverted $stages]
        }
      } elseif {[string match SDF* $cell]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst $inverted $stages]
        }
      } elseif {$next eq "NULL"} {
        continue
      } elseif {[regexp {^(BUF|HB)} $cell]} {
        lappend queue [list $next $inverted [expr {$stages + 1}]]
      } elseif {[regexp {^INV} $cell]} {
        lappend queue [list $next [expr {!$inverted}] [expr {$stages + 1}]]
      }
    }
  }
  return $found
}

# chain ports, by index
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend ports [list $index $bterm]
  }
}
set ports [lsort -integer -index 0 $ports]
if {[llength $ports] == 0} { fail "$level has no scan_in ports" }
if {[lindex $ports end 0] != [llength $ports] - 1} { fail "scan_in indices have gaps" }

# Each chain is followed from its scan input to the first endpoint. A flop
# inverts (the kit's scan flops have QN only), and so does every inverter.
set chains {}
set block_chains 0
set on_chains {}
set total 0
set buffers 0
foreach item $ports {
  lassign $item index port
  set net [$port getNet]
  if {$net eq "NULL"} { fail "scan_in\[$index\] is not connected" }
  set inverted 0
  set length 0
  while 1 {
    set found [endpoints $net $inverted]
    if {[llength $found] != 1} {
      fail "chain $index: [llength $found] scan endpoints after $length flops on net [$net getName]"
    }
    lassign [lindex $found 0] kind object inverted stages
    incr buffers $stages
    if {$kind eq "flop"} {
      set name [$object getName]
      if {[dict exists $on_chains $name]} { fail "chain $index: $name is already on chain [dict get $on_chains $name]" }
      if {![string match SDFH* [[$object getMaster] getName]]} {
        fail "chain $index: $name is a [[$object getMaster] getName], the shift simulation takes rising-edge flops only"
      }
      foreach pin {CLK SE} {
        if {[[$object findITerm $pin] getNet] eq "NULL"} { fail "chain $index: $name/$pin is not connected" }
      }
      dict set on_chains $name $index
      incr length
      set inverted [expr {!$inverted}]
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} { fail "chain $index: $name/QN is not connected" }
    } elseif {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]"} { fail "chain $index ends at [$object getName]" }
      break
    } else {
      if {$length > 0} { fail "chain $index enters [[$object getInst] getName] after $length flops" }
      set length -1
      break
    }
  }
  if {$length < 0} {
    incr block_chains
    continue
  }
  if {$length == 0} { fail "chain $index holds no flops" }
  lappend chains [list $index $length $inverted]
  incr total $length
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts "scan_shift $level trace: [llength $chains] chains, $total of $scan_flops scan flops, $buffers buffers and inverters, $block_chains chains through hardened blocks"
if {$total != $scan_flops} { fail "[expr {$scan_flops - $total}] scan flops are on no chain of $level" }
if {[llength $chains] == 0} { fail "$level has no chains of its own" }

# chain list for the testbench
set file [open $out/chains.txt w]
foreach chain $chains {
  puts $file $chain
}
close $file

# netlist, with empty modules for the hardened blocks
write_verilog $out/netlist.v

proc bus_ports {terms} {
  set widths {}
  foreach term $terms {
    lassign $term name direction
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set name $base
    } else {
      set bit -1
    }
    if {![dict exists $widths $name] || [lindex [dict get $widths $name] 1] < $bit} {
      dict set widths $name [list $direction $bit]
    }
  }
  return $widths
}

# Taps and other cells without signal pins get empty modules as well.
set file [open $out/blocks.v w]
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set terms {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend terms [list [$mterm getName] [string tolower [$mterm getIoType]]]
  }
  if {[$master isBlock] || [llength $terms] == 0} {
    dict set masters [$master getName] $terms
  }
}
dict for {name terms} $masters {
  set declarations {}
  dict for {port info} [bus_ports $terms] {
    lassign $info direction bit
    lappend declarations [expr {$bit < 0 ? "$direction $port" : "$direction \[$bit:0\] $port"}]
  }
  puts $file "module $name ([join $declarations {, }]);\nendmodule\n"
}
close $file

# The shift clock drives every clock port, and the test and reset inputs
# are held inactive for functional logic, active for scan.
set clocks {clk pclk}
set high {scan_en test_mode rst_n presetn}
set terms {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend terms [list [$bterm getName] [string tolower [$bterm getIoType]]]
}
set connections {}
set clock_ports 0
dict for {port info} [bus_ports $terms] {
  lassign $info direction bit
  if {$port in {scan_in scan_out}} {
    lappend connections ".$port\($port\)"
  } elseif {$direction ne "input"} {
    lappend connections ".$port\(\)"
  } elseif {$port in $clocks} {
    lappend connections ".$port\(shift_clock\)"
    incr clock_ports
  } elseif {$port in $high} {
    lappend connections ".$port\(1'b1\)"
  } else {
    lappend connections ".$port\('0\)"
  }
}
if {$clock_ports == 0} { fail "$level has none of the clock ports $clocks" }
set file [open $out/ports.svh w]
puts $file "localparam int PORTS = [llength $ports];"
close $file
set file [open $out/dut.svh w]
puts $file "$level dut (\n  [join $connections ",\n  "]\n);"
close $file
puts "scan_shift $level: wrote $out/netlist.v"
