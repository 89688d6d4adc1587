# Slice abstract and timing view at one corner (CORNER)
# Each corner is written in a session of its own, because with several
# corners loaded the fast view gets the slow clock-to-output.
set corner $::env(CORNER)
set database $::env(VIEW_DATABASE)
source $::env(FLOW_DIR)/setup.tcl

# Views are written from the SDC without its driving cell, which the
# timing model would otherwise count into every arc of the clock port.
set ::env(TQM_VIEW_SDC) 1
set routed [string match 6_final* $database]
set ::clock_tree_built [string match 6_* $database]
read_sdc constraints/tqm_slice.sdc
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/tqm_slice.lef
  if {$routed} {
    write_spef $build/views/tqm_slice.spef
    write_verilog $build/views/tqm_slice.v
  }
}
write_timing_model -library_name tqm_slice_$corner $build/views/tqm_slice_$corner.lib
