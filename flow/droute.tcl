# Detailed routing
set database 6_2_groute.odb
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set top [$block getName]
set top_layer [dict get {tqm_slice M6 parma_tqm M7} $top]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

read_guides $build/6_2_groute.guide
# Each iteration writes its violation report (droute_TOP.rpt-ITER), so that
# a slow run can be read before it ends (run T8 could not be).
detailed_route -output_drc $build/reports/droute_$top.rpt -drc_report_iter_step 1 \
  -droute_end_iter 64 -verbose 1
write_db $build/6_3_droute.odb
