# Scan stitching by location, sourced after global placement with chain_limit set
set block [ord::get_db_block]

# Chains of this level are the scan inputs that drive nothing yet. At the
# top, the slices' chains already run through their own pins.
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend chain_ports [$bterm getName]
  }
}
set chain_ports [lsort -dictionary $chain_ports]

# scan flops of each clock domain, largest domain first
set domains {}
foreach clock [all_clocks] {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops]} {
    lappend domains [list [get_name $clock] $flops]
  }
}
set domains [lsort -decreasing -command {apply {{a b} {
  expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}
}}} $domains]

# Every domain gets chains in proportion to its flops, at least one.
set total 0
foreach domain $domains {
  incr total [llength [lindex $domain 1]]
}
set chain_counts {}
set left [llength $chain_ports]
foreach domain [lrange $domains 1 end] {
  set count [expr {max(1, int(round([llength $chain_ports] * [llength [lindex $domain 1]] / double($total))))}]
  lappend chain_counts $count
  incr left -$count
}
set chain_counts [linsert $chain_counts 0 $left]
if {$left < 1} { error "scan: more clock domains than scan chains" }

proc net_of_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A tie or buffer that the RTL put on a scan output drives nothing once
# the chain takes the port, so it is removed with its net.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
  set driver [lindex [$net getITerms] 0]
  if {![$driver isOutputSignal]} return
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

proc pin_center {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst point} {
  lassign [$inst getLocation] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# Flops are ordered along a serpentine of 5.4 um bands and the order is cut
# into equal chains, so each chain covers one stretch of the block. Chains
# and their port pairs are then matched from south to north, and each chain
# runs toward its scan output.
set band 5400
set port_index 0
set longest 0
foreach domain $domains count $chain_counts {
  lassign $domain clock flops
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  set ports {}
  foreach name [lrange $chain_ports $port_index [expr {$port_index + $count - 1}]] {
    set port_out [$block findBTerm [string map {scan_in scan_out} $name]]
    lappend ports [list [lindex [pin_center $port_out] 1] $name]
  }
  set ports [lsort -integer -index 0 $ports]
  incr port_index $count

  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * [llength $ordered] / $count}]
    set last [expr {($chain + 1) * [llength $ordered] / $count - 1}]
    set members [lrange $ordered $first $last]
    set port_in [$block findBTerm [lindex $ports $chain 1]]
    set port_out [$block findBTerm [string map {scan_in scan_out} [lindex $ports $chain 1]]]
    set out_pin [pin_center $port_out]
    if {[distance [lindex $members 0] $out_pin] < [distance [lindex $members end] $out_pin]} {
      set members [lreverse $members]
    }

    # A chain never ends on a synchroniser's first stage. The last flop that
    # is none moves to the end; swapping only the last two left chain 19 of
    # the top on a first stage, where two synchronisers stood last (run T6).
    if {[string match *first_stage* [[lindex $members end] getName]]} {
      set last_other -1
      for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *first_stage* [[lindex $members $index] getName]]} {
          set last_other $index
          break
        }
      }
      if {$last_other < 0} {
        error "scan: chain [$port_in getName] holds only synchroniser first stages"
      }
      set members [concat [lreplace $members $last_other $last_other] [list [lindex $members $last_other]]]
    }

    set previous [net_of_port $port_in]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] [$inst getName]_scan]
    }
    set old [$port_out getNet]
    if {$old ne "NULL"} {
      $port_out disconnect
      remove_dead_driver $old
    }
    $port_out connect $previous

    puts "scan: chain [$port_in getName] ($clock) [llength $members] flops"
    set longest [expr {max($longest, [llength $members])}]
  }
}
if {$longest > $chain_limit} {
  puts "scan: WARNING the longest chain has $longest flops, over the $chain_limit allowed"
}
