# Parasitics of the second round's routed database (6_8_route), for the
# third round (top_patch_last.tcl), in a session of its own as in
# top_extract.tcl
set database 6_8_route.odb
source $::env(FLOW_DIR)/setup.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_8_route.spef
