# Global routing of the top: the shared stage, then hold on the routed estimate
# The shared stage repairs the top's hold on the placement estimate (on
# global-route parasitics a whole-die repair of 2,300 endpoints had not
# finished a pass in 40 minutes, run T6). In T7 that left 65 endpoints, slice
# outputs into the stations' registers, at -15.4 ps of hold on the
# global-route estimate and -16.9 ps at FF at sign-off. The few that remain
# are mended here on global-route parasitics, with the router following each
# new cell, and the database is written again.
source $::env(FLOW_DIR)/groute.tcl

global_route -start_incremental
estimate_parasitics -global_routing
puts "top_groute: hold before the second repair"
report_worst_slack -min
repair_timing -hold -hold_margin 6 -setup_margin 5 -max_buffer_percent 2
# The hold buffers' nets are new, so slew and capacitance are repaired again
# with the shared stage's margins.
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_hold_$top.rpt

estimate_parasitics -global_routing
puts "top_groute: after the second repair"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 3 -digits 1
write_guides $build/6_2_groute.guide
write_db $build/6_2_groute.odb
