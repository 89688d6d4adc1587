# Last top ECO, second session: top_swap.tcl's swaps on the routed database
set database 6_10_route.odb
source $::env(FLOW_DIR)/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# The router is started and never ended, as in eco_apply.tcl: a swap marks
# its nets for it, and ending it would remove their wires.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

set routed {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend routed $net
  }
}

set swaps [open $build/6_final.swaps]
set count 0
while {[gets $swaps line] >= 0} {
  # names may hold brackets and backslashes, so the line is not read as a list
  set split [string last " " $line]
  set name [string range $line 0 [expr {$split - 1}]]
  set master_name [string range $line [expr {$split + 1}] end]
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "top_swap_apply: cannot swap $name to $master_name"
  }
  set old [$inst getMaster]
  if {[$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight]} {
    error "top_swap_apply: $name: [$old getName] and $master_name differ in outline"
  }
  set location [$inst getLocation]
  $inst swapMaster $master
  if {[$inst getLocation] ne $location} {
    error "top_swap_apply: $name moved in the swap"
  }
  puts "top_swap_apply: $name [$old getName] -> $master_name"
  incr count
}
close $swaps
puts "top_swap_apply: $count cells swapped"

set lost 0
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    incr lost
  }
}
if {$lost} {
  error "top_swap_apply: $lost nets lost their wires"
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
