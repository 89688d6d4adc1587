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
set view $build/views/tqm_slice_$corner.lib
write_timing_model -library_name tqm_slice_$corner $view

# The timing model carries no slew limit, so the top would leave a slice pin
# at any slew (a scan input of T14 read 1.06 ns at SS). Each pin gets the
# kit's limit (320 ps, the model's time unit), which the cells behind it
# carry, so that the top's repair and sign-off judge it.
set slew_limit 320
set file [open $view]
set text [read $file]
close $file
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  error "slice_views: $view is not in ps"
}
set pins [regsub -all {(\n\s*)direction : (input|output);} $text \
  "&\\1max_transition : $slew_limit;" text]
if {$pins == 0} {
  error "slice_views: no pin direction found in $view"
}
set file [open $view w]
puts -nonewline $file $text
close $file
puts "slice_views: max_transition $slew_limit on $pins pins of $view"
