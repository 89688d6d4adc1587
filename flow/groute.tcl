# Global routing and timing repair on its parasitics
set corners {SS FF}
set database 6_1_cts.odb
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set top [$block getName]
set ::clock_tree_built 1
read_sdc constraints/$top.sdc

# layers
# Slice signals stay on M2 to M6 and the top's on M2 to M7. Clocks start on
# M4 to keep them off the crowded lower layers.
set top_layer [dict get {tqm_slice M6 parma_tqm M7} $top]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

file mkdir $build/reports
global_route -congestion_iterations 100 \
  -congestion_report_file $build/reports/congestion_$top.rpt -verbose

# repair
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# The routed wires add slew: after a repair to the limit itself here, S9 had
# 100 pins over the 320 ps limit at SS at sign-off, by up to 65 ps, so this
# repair keeps a fifth of the limit in hand.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -skip_pin_swap -sequence unbuffer,sizeup,swap,buffer
# On global-route parasitics every hold buffer runs the global router again
# over the whole die, which for the top's 2,300 hold endpoints had not
# finished a pass after 40 minutes (run T6). The top repairs hold on the
# placement estimate, with its clock wires on M5, and the router follows the
# new cells from the start of that repair.
if {$top eq "parma_tqm"} {
  global_route -start_incremental
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 8 -max_buffer_percent 10
} else {
  repair_timing -hold -hold_margin 8 -max_buffer_percent 10
  global_route -start_incremental
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_$top.rpt

estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
write_guides $build/6_2_groute.guide
write_db $build/6_2_groute.odb
