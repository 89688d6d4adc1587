# Top route after the third patch round (top_patch_last.tcl): detailed
# routing of the nets without wires, fill, and the database for
# top_pdn_vias.tcl
set database 6_9_patch.odb
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr count }
  }
  return $count
}
puts "top_route_last: [unrouted_nets] nets without wires before detailed routing"

source $::env(FLOW_DIR)/top_reroute.tcl
route_kept_wires top_route_last $build/reports/droute_last_parma_tqm.rpt
set left [unrouted_nets]
if {$left} {
  error "top_route_last: $left nets still without wires after detailed routing"
}

# fill
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
