# Parasitics of the first patch round's routed database (6_6_route), for
# the second round (top_patch.tcl, PATCH_ROUND=2). The extraction runs in a
# session of its own that writes no database: extract_parasitics rewrites
# the nets' wires in the database (a sampled net went from 57 wire entries
# to 30), and detailed routing on a database written after it read 1.1
# million violations at a fifth of its first iteration (T13's second try).
set database 6_6_route.odb
source $::env(FLOW_DIR)/setup.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_6_route.spef
