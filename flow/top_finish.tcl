# Top ECO, second session: detailed routing of the nets that the edits
# changed, then fill, the final database and its timing
set corners {SS FF}
set database 6_5_eco.odb
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/parma_tqm.sdc

# The guides are those of the database: the first session's global router
# wrote new ones for the changed nets.
set_routing_layers -signal M2-M7 -clock M4-M7

# Routing only the changed nets among the kept wires stopped after 20
# minutes on T10's first try, at 90% of the first iteration, with DRT-1231
# (the scan enable pin of a station register, on a net that the ECO had not
# touched, had no access point among the wires around it); that iteration
# reroutes every net anyway. So every signal wire is removed and the whole
# top is routed again from its guides, which T9 took 45 minutes to do.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "top_finish: wires of $cleared nets removed"
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "top_finish: $unrouted nets without wires before detailed routing"
detailed_route -output_drc $build/reports/droute_eco_parma_tqm.rpt -drc_report_iter_step 1 \
  -droute_end_iter 64 -verbose 1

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

# timing on the final wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach scene $corners {
  read_spef -corner $scene $build/6_final.spef
}
puts "top_finish: after the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes SS -format end -digits 1 -group_path_count 5
report_checks -path_delay min -scenes FF -format end -digits 1 -group_path_count 5
set_max_transition 320 [current_design]
report_check_types -max_slew -max_capacitance -violators -scenes SS
