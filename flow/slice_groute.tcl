# Global routing of the slice: the shared stage, then setup on the routed estimate
# The shared stage repairs setup to within a few picoseconds and then
# legalises and routes the new cells. In S10 that took the slice from
# -0.013 ps to -84.4 ps (TNS -0.758 ns): a repair buffer on an SRAM
# write-data pin stood about 100 um from it after legalisation, with 238 ps
# of wire. The paths left so are repaired once more here on the router's own
# parasitics, with the router following each change, and the database is
# written again.
source $::env(FLOW_DIR)/groute.tcl

global_route -start_incremental
estimate_parasitics -global_routing
puts "slice_groute: setup before the second repair"
report_worst_slack -max
report_tns
repair_timing -setup -skip_pin_swap -sequence unbuffer,sizeup,swap,buffer -max_buffer_percent 2
repair_timing -hold -hold_margin 6 -setup_margin 5 -max_buffer_percent 1
# New nets are repaired for slew and capacitance with the shared stage's
# margins.
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_setup_$top.rpt

estimate_parasitics -global_routing
puts "slice_groute: after the second repair"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
write_guides $build/6_2_groute.guide
write_db $build/6_2_groute.odb
