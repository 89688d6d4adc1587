# Fill, final database and DEF
set corners {SS FF}
set database 6_3_droute.odb
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set top [$block getName]
set ::clock_tree_built 1
read_sdc constraints/$top.sdc

# Decap cells are left out, because they can break spacing to routed wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
