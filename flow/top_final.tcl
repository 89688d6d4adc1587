# Top final stage: detailed routing of the nets that the patch's second
# round (top_patch.tcl, PATCH_ROUND=2) left without wires, then fill and the
# final database. The patch gave this database the supply wiring from
# before top_pdn_vias.tcl, which runs again after this script, as it did
# after the first round's route (6_6_route).
set database 6_7_patch.odb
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
puts "top_final: [unrouted_nets] nets without wires before detailed routing"

# The guides are those of the patch's incremental global route; every other
# wire stays as routed.
detailed_route -output_drc $build/reports/droute_final_parma_tqm.rpt -drc_report_iter_step 1 \
  -droute_end_iter 64 -verbose 1
set left [unrouted_nets]
if {$left} {
  error "top_final: $left nets still without wires after detailed routing"
}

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
