# Top patch, second session: detailed routing of the nets that
# top_patch.tcl left without wires, then fill and the final database
# (as finish.tcl does for the slice)
set database 6_5_patch.odb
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
# A cell on a clock net that lost its wires keeps the wires of its other
# nets, and the router may then find no access point on those pins when it
# takes such a net up again (DRT-1231, T13's first final route, on the scan
# input of a register whose clock leaf net the patch had unrouted). Those
# nets lose their wires too, here as in top_final.tcl.
set extra 0
foreach inst [$block getInsts] {
  set clock_unrouted 0
  set routed {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL"} {
      if {[$net getSigType] eq "CLOCK"} { set clock_unrouted 1 }
    } else {
      lappend routed $net
    }
  }
  if {!$clock_unrouted} continue
  foreach net $routed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr extra
    }
  }
}
puts "top_finish: wires of $extra nets on cells of unrouted clock nets removed"
puts "top_finish: [unrouted_nets] nets without wires before detailed routing"

# The guides are those of the database, from the first session's global
# route. The router keeps every other wire as routed.
# Should a kept wire leave a pin without access point (DRT-1231), see
# top_reroute.tcl.
source $::env(FLOW_DIR)/top_reroute.tcl
route_kept_wires top_finish $build/reports/droute_patch_parma_tqm.rpt
set left [unrouted_nets]
if {$left} {
  error "top_finish: $left nets still without wires after detailed routing"
}

# fill, as in finish.tcl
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
