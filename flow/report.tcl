# Stage report: slack at each corner, area and clock figures of a database
set corners {SS FF}
set database $::env(REPORT_DATABASE)
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set top [$block getName]
set ::clock_tree_built [string match 6_* $database]
read_sdc constraints/$top.sdc

# Global routing is not kept in the database, so a routed-globally stage
# is reported on placement parasitics.
if {[string match 6_3_* $database] || [string match 6_final* $database]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew -scenes SS
report_clock_skew -scenes FF
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes SS -group_path_count 3 -digits 1
report_checks -path_delay min -scenes SS -format end -group_path_count 5 -digits 1
report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1
