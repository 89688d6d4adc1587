# Electrical and timing repair, then detailed placement
set database 5_1_global.odb
source $::env(FLOW_DIR)/setup.tcl
set top [[ord::get_db_block] getName]
read_sdc constraints/$top.sdc

# Ports get a plain buffer each (the default choice is a delay cell), so
# that no port meets logic directly. The functional mode holds scan_en and
# test_mode by case analysis, which hides their nets from repair, so the case
# analysis is lifted until the scan enable (11,097 loads in the slice) has
# its buffer tree.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
unset_case_analysis [get_ports {scan_en test_mode}]
# Neither the kit's Liberty nor the SDC limits fanout. In S10 one buffer
# placed here drove 94 loads, and at sign-off they read 360 ps of slew at FF
# against 320 from the wire alone, which a faster driver barely moved. The
# slice's repair therefore splits nets above 32 loads; the limit is the
# flow's and is not carried into the views.
if {$top eq "tqm_slice"} {
  set_max_fanout 32 [current_design]
}
estimate_parasitics -placement
repair_design
read_sdc constraints/$top.sdc
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -sequence unbuffer,sizeup,swap,buffer

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
write_db $build/5_place.odb
