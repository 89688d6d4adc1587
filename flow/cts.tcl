# Clock tree and timing repair at both corners
set corners {SS FF}
set database 5_place.odb
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set top [$block getName]
read_sdc constraints/$top.sdc

# SRAM clock pins
# The tree builder balances macros on a tree of their own and then delays the
# register tree to match, which cost 125 ps of insertion. The macros' clock
# pins are taken off before the tree is built and clocked afterwards from a
# buffer of their own beside the nearest leaf buffer of the register tree, fed
# from the same net, so that they are clocked with the registers around them.
# Hung on the leaf itself, each macro slowed its leaf's 20 register clock pins
# to 99 ps of slew at TT against the 60 ps limit (run S8).
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}

# tree
# SLVT buffers keep the insertion short. The sinks are clustered so that each
# leaf buffer drives a tight group.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach inst [$block getInsts] {
  # leaves of the ungated register tree only
  if {[string match clkbuf_leaf_*_clk_regs [$inst getName]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} { error "clock: no leaf buffers found after the tree" }
# one buffer a macro, both clock pins of a register file on it
set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set macro_nets [dict create]
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  lassign [box_center [$iterm getBBox]] x y
  set nearest ""
  set nearest_distance 1e12
  foreach leaf $leaves {
    lassign [box_center [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set key [$inst getName]
  if {![dict exists $macro_nets $key]} {
    set index [dict size $macro_nets]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_${index}_clk_regs]
    set net [odb::dbNet_create $block clknet_macro_${index}_clk_regs]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    # beside the leaf buffer; detailed placement makes it legal
    $buffer setLocation [[$nearest getBBox] xMin] [[$nearest getBBox] yMin]
    $buffer setPlacementStatus PLACED
    dict set macro_nets $key $net
    puts "clock: $key on [$buffer getName], fed like [$nearest getName] [format %.1f [expr {$nearest_distance / 1000.0}]] um away"
  }
  $iterm connect [dict get $macro_nets $key]
}
global_connect

# The port budgets count from the mean register arrival, which exists only
# once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_clock_latency -include_internal_latency

# repair
# Hold is repaired with a margin at both corners, because the placement
# estimate is a few picoseconds optimistic against the routed slice.
repair_design
repair_timing -setup -skip_pin_swap -sequence unbuffer,sizeup,swap,buffer
repair_timing -hold -hold_margin 12 -max_buffer_percent 10
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
write_db $build/6_1_cts.odb
