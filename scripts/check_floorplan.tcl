# Floorplan and scan targets of a placed slice: openroad -exit scripts/check_floorplan.tcl DB
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database build/tqm_slice/5_place.odb
}
read_db $database
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL $message"
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

if {[$block getName] ne "tqm_slice"} {
  error "check_floorplan: $database holds [$block getName], not tqm_slice"
}
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization
# The flow starts at 53%, and placement repair may add a few points.
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%%" [expr {100 * $utilization}]]
if {$utilization < 0.50 || $utilization > 0.62} {
  fail [format "utilization %.1f%% outside 50 to 62%%" [expr {100 * $utilization}]]
}

# macros: legal, facing the spine, in their rows
set halo_x 1000
set halo_y 540
set rams {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pins
  }
  if {$pins == 0 || $pin_x / $pins < [$box xMax] - 100} {
    fail "$name has its pins away from the spine-facing east edge"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend rams $inst
  }
}
if {[llength $macros] != 8 || [llength $rams] != 4} {
  fail "expected 4 SRAMs and 4 register files, found [llength $macros] macros"
}

# SRAMs in two columns along the west side, tail window outermost, each
# column flush with the core's south and north edges (within a row, since
# placement snaps macros to the routing grid)
set rams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rams]
set order {}
foreach inst $rams {
  lappend order [expr {[string match -nocase *tail* [$inst getName]] ? "tail" : "head"}]
}
if {$order ne {tail tail head head}} {
  fail "SRAM order from the west is $order, not tail tail head head"
}
set row_height 270
foreach {first second} $rams {
  if {[[$first getBBox] xMin] != [[$second getBBox] xMin]} {
    fail "[$first getName] and [$second getName] are not in one column"
  }
  set south [expr {min([[$first getBBox] yMin], [[$second getBBox] yMin])}]
  set north [expr {max([[$first getBBox] yMax], [[$second getBBox] yMax])}]
  if {$south - [$core yMin] >= $row_height || [$core yMax] - $north >= $row_height} {
    fail "SRAM column of [$first getName] is not flush with the core's south and north edges"
  }
}

# keep-outs: no placement row within the halo of a macro
# Detailed placement keeps every cell on a row, so rows are what is checked.
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo_x && [$macro_box xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$macro_box yMax] + $halo_y && [$macro_box yMin] - $halo_y < [$box yMax]} {
      fail "row [$row getName] reaches into the keep-out of [$macro getName]"
    }
  }
}

# pins: all on the east edge, on M4 or M6, in the stated order
set group_patterns {
  {scan_* test_mode init_done time_now* cfg_* evt_*}
  {enq_*}
  {deq_*}
  {clk rst_n}
  {ar_* r_*}
  {wr_* b_*}
}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set group -1
  for {set index 0} {$index < [llength $group_patterns]} {incr index} {
    foreach pattern [lindex $group_patterns $index] {
      if {$group < 0 && [string match $pattern $name]} { set group $index }
    }
  }
  if {$group < 0} {
    fail "pin $name belongs to no pin group"
    continue
  }
  set shapes [[lindex [$bterm getBPins] 0] getBoxes]
  if {![llength $shapes]} {
    fail "pin $name is not placed"
    continue
  }
  set shape [lindex $shapes 0]
  set layer [[$shape getTechLayer] getName]
  if {$layer ni {M4 M6}} {
    fail "pin $name is on $layer, not M4 or M6"
  }
  if {[$shape xMax] != [$die xMax]} {
    fail "pin $name is not on the east edge"
  }
  lappend pins [list [expr {([$shape yMin] + [$shape yMax]) / 2}] $group $name $layer]
}
set previous_group 0
set previous_layer ""
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach pin [lsort -integer -index 0 $pins] {
  lassign $pin y group name layer
  if {$group < $previous_group} {
    fail "pin $name at [microns $y] um breaks the south-to-north group order"
  }
  if {$layer eq $previous_layer && $group != 3} {
    fail "pin $name repeats $layer after its southern neighbour"
  }
  if {$group == 3 && abs($y - $middle) > 0.05 * [$die dy]} {
    fail "pin $name is not at the middle of the edge"
  }
  set previous_group $group
  set previous_layer $layer
}

# scan chains: trace each from its input port to its output port
# Placement repair may have put buffers on the chain, so loads are found
# through buffers and inverters.
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[chain_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

set chained 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  set out [string map {scan_in scan_out} [$bterm getName]]
  set net [$bterm getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= 100000} {
    set next "NULL"
    foreach load [chain_loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq $out} { set ended 1 }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set last [$load getInst]
        set next [[$last findITerm QN] getNet]
        incr length
      }
    }
    set net $next
  }
  if {!$ended} {
    fail "chain [$bterm getName] does not end at $out"
  }
  if {$length == 0 || $length > 450} {
    fail "chain [$bterm getName] has $length flops, outside 1 to 450"
  }
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    fail "chain [$bterm getName] ends on the synchroniser stage [$last getName]"
  }
  incr chained $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts "scan: $chained of $scan_flops flops on chains"
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}

# routing layers: pins and any signal wiring between M2 and M6
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer M2] getRoutingLevel]
set highest [[$tech findLayer M6] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [odb::getWireShapes $wire] {
    set level [[$shape getTechLayer] getRoutingLevel]
    if {$level > 0 && ($level < $lowest || $level > $highest)} {
      fail "net [$net getName] is wired on [[$shape getTechLayer] getName]"
      break
    }
  }
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures in $database"
  exit 1
}
puts "check_floorplan: $database meets the floorplan and scan targets"
