# Fill, final database and DEF
set corners {SS FF}
set database 6_4_eco.odb
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set top [$block getName]
set ::clock_tree_built 1
read_sdc constraints/$top.sdc

# Decap cells are left out, because they can break spacing to routed wires.
# Each threshold voltage needs fillers of its own implant.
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
