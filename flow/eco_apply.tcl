# Timing ECO, second session: the swaps on the routed database
set corners {SS FF}
set database 6_3_droute.odb
source $::env(FLOW_DIR)/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set top [$block getName]
set ::clock_tree_built 1
read_sdc constraints/$top.sdc

# A cell swap marks its nets for the global router, which crashes on a
# database loaded without a global route (signal 11 in addDirtyNet), so the
# router is started first and never ended: ending it removes the wires of
# every net on a swapped cell.
set top_layer [dict get {tqm_slice M6 parma_tqm M7} $top]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental

set routed {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend routed $net
  }
}

# swaps
set swaps [open $build/6_4_eco.swaps]
set count 0
while {[gets $swaps line] >= 0} {
  # names may hold brackets and backslashes, so the line is not read as a list
  set split [string last " " $line]
  set name [string range $line 0 [expr {$split - 1}]]
  set master_name [string range $line [expr {$split + 1}] end]
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: cannot swap $name to $master_name"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    error "eco: $name and $master_name differ in width"
  }
  $inst swapMaster $master
  incr count
}
close $swaps
puts "eco: $count cells swapped to another threshold voltage"

# Every net that was routed must still be.
set lost 0
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    incr lost
  }
}
if {$lost} {
  error "eco: $lost nets lost their wires"
}

# Extraction drops the router's patch wires, so the database is written
# first (thousands of spacing markers in a try on S9).
write_db $build/6_4_eco.odb

# timing on the wires as they stand
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_4_eco.spef
foreach scene $corners {
  read_spef -corner $scene $build/6_4_eco.spef
}
puts "eco: after the swaps"
report_checks -path_delay max -scenes SS -format end -digits 1 -group_path_count 1
report_checks -path_delay min -scenes FF -format end -digits 1 -group_path_count 1
report_tns
report_checks -path_delay max -scenes SS -group_path_count 3 -fields {slew cap fanout} -digits 1
