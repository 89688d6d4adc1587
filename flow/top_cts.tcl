# Top clock: trunk from the southwest corner, a tap at each pair station,
# local trees for the spine's own flip-flops padded to the slices' latency
set corners {SS FF}
set database 5_place.odb
source $::env(FLOW_DIR)/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]
read_sdc constraints/parma_tqm.sdc

# The trunk's long nets go to the upper layers when routed, so the top's
# clock nets are estimated on M7 rather than M5.
set_wire_rc -clock -layer M7

set die [$block getDieArea]
set core [$block getCoreArea]
set trunk_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
set pad_buffer [$db findMaster BUFx4_ASAP7_75t_SL]
set slice_master [$db findMaster tqm_slice]
set dbu 1000

# The slice's registers see their clock SLICE_LATENCY_PS after its clock
# pin, at SS (the routed slice's mean register latency, set in flow.mk). The
# spine's own flip-flops are clocked that much after the slice pins.
set slice_latency $::env(SLICE_LATENCY_PS)

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Creates a buffer at x y (dbu) that drives a new net, with its input on
# the given net, and returns the new net.
set buffer_count 0
proc add_buffer {master input_net x y prefix} {
  global block buffer_count
  incr buffer_count
  set inst [odb::dbInst_create $block $master ${prefix}_$buffer_count]
  set net [odb::dbNet_create $block ${prefix}_net_$buffer_count]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  set site_width 54
  set row_height 270
  $inst setLocation [expr {$x / $site_width * $site_width}] [expr {$y / $row_height * $row_height}]
  $inst setPlacementStatus PLACED
  return $net
}

# Runs a wire of repeaters from one point to another, one every step, and
# returns the net at the far end.
proc add_wire {input_net from to step prefix} {
  global trunk_buffer
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $index / $count}]
    set net [add_buffer $trunk_buffer $net $x $y $prefix]
  }
  return $net
}

# sinks
set clock_net [[$block findBTerm clk] getNet]
set slice_pins {}
set local_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getMaster] eq $slice_master} {
    lappend slice_pins $iterm
  } else {
    lappend local_sinks $iterm
  }
}
if {[llength $slice_pins] != 8} {
  error "clock: expected 8 slice clock pins on [$clock_net getName], found [llength $slice_pins]"
}

# Station taps at the height of each pair's clock pins, on the spine's
# centre line.
set rows {}
foreach iterm $slice_pins {
  regexp {g_slice\\?\[(\d+)\\?\]} [[$iterm getInst] getName] -> index
  dict lappend rows [expr {$index / 2}] $iterm
}
set spine_x [expr {([$die xMin] + [$die xMax]) / 2}]
set tap_y {}
for {set row 0} {$row < 4} {incr row} {
  set heights {}
  foreach iterm [dict get $rows $row] {
    lappend heights [lindex [center [$iterm getBBox]] 1]
  }
  lappend tap_y [expr {([lindex $heights 0] + [lindex $heights 1]) / 2}]
}

# trunk
# From the clock port along the south band to the spine, up the spine's
# centre to mid-height, then an H: equal wire from the middle to each of the
# four taps, so that the eight slice pins see the same delay.
set step [expr {100 * $dbu}]
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set port_x [lindex [center $port_box] 0]
set band_y [expr {[$core yMin] + 6 * $dbu}]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set net [add_buffer $trunk_buffer $clock_net $port_x $band_y clock_trunk]
set net [add_wire $net [list $port_x $band_y] [list $spine_x $band_y] $step clock_trunk]
set middle_y [expr {([lindex $tap_y 1] + [lindex $tap_y 2]) / 2}]
set net [add_wire $net [list $spine_x $band_y] [list $spine_x $middle_y] $step clock_trunk]
set south_y [expr {([lindex $tap_y 0] + [lindex $tap_y 1]) / 2}]
set north_y [expr {([lindex $tap_y 2] + [lindex $tap_y 3]) / 2}]
set south_net [add_wire $net [list $spine_x $middle_y] [list $spine_x $south_y] $step clock_trunk]
set north_net [add_wire $net [list $spine_x $middle_y] [list $spine_x $north_y] $step clock_trunk]
set tap_nets {}
foreach row {0 1} {
  lappend tap_nets [add_wire $south_net [list $spine_x $south_y] [list $spine_x [lindex $tap_y $row]] $step clock_tap]
}
foreach row {2 3} {
  lappend tap_nets [add_wire $north_net [list $spine_x $north_y] [list $spine_x [lindex $tap_y $row]] $step clock_tap]
}

# Each tap drives its pair's two slice pins and the pad chain of its
# station's local tree.
set local_nets {}
for {set row 0} {$row < 4} {incr row} {
  set tap_net [lindex $tap_nets $row]
  foreach iterm [dict get $rows $row] {
    $iterm connect $tap_net
  }
  set local_net [add_buffer $pad_buffer $tap_net $spine_x [lindex $tap_y $row] clock_pad]
  lappend local_nets $local_net
}

# The spine's own sinks join the local tree of the nearest tap.
foreach iterm $local_sinks {
  set y [lindex [center [[$iterm getInst] getBBox]] 1]
  set nearest 0
  for {set row 1} {$row < 4} {incr row} {
    if {abs($y - [lindex $tap_y $row]) < abs($y - [lindex $tap_y $nearest])} {
      set nearest $row
    }
  }
  $iterm connect [lindex $local_nets $nearest]
}

# local trees
# Every clock gate's output gets its own tree too, since only the listed
# nets are built.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set tree_nets {}
foreach net $local_nets {
  lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
global_connect
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets
set ::clock_tree_built 1
read_sdc constraints/parma_tqm.sdc
estimate_parasitics -placement

# padding
# Every tree is delayed until its flip-flops are clocked at the slice
# registers' arrival: the slice pins' arrival plus the slice's own latency.
# That holds for the station trees and for each clock gate's tree, which the
# tree builder does not balance against the rest. Pad buffers go in series
# at the root of each tree, and the result is measured again.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Flip-flop clock pins of one tree, through its buffers, not through the
# clock gates below it.
proc tree_sinks {root} {
  set pins {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # The tree builder's dummy loads have no output net.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } elseif {[string match *DF* $master]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Puts count buffers between a net's driver and all of its loads.
proc pad_net {net count} {
  global pad_buffer
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set driver [[$net getFirstOutput] getInst]
  lassign [center [$driver getBBox]] x y
  foreach iterm $loads {
    $iterm disconnect
  }
  set end $net
  for {set index 0} {$index < $count} {incr index} {
    set end [add_buffer $pad_buffer $end $x $y clock_pad]
  }
  foreach iterm $loads {
    $iterm connect $end
  }
}

set slice_clock_pins [lmap iterm $slice_pins {get_pins [[$iterm getInst] getName]/clk}]
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set clock_input [[$inst findITerm CLK] getNet]
    if {[$clock_input getName] ne [[[$block findBTerm pclk] getNet] getName]} {
      lappend gated_nets [[$inst findITerm GCLK] getNet]
    }
  }
}

# Clock gates
# A gate that hangs low in its station's tree clocks its registers after
# the station's own: in run T6 the gated trees came out 40 to 90 ps after
# the target, with no way to pad them earlier, and hold repair then needed
# over 7,000 buffers. Each gate's clock input is therefore fed by a buffer
# of its own, and its tree is padded up to the target like the others. Fed
# from the root of the station's tree, behind its pad buffer, the large
# gated trees (the north band's and the stations' write stages, over 500
# flip-flops each) still came out 20 to 70 ps after the target (run T6), and
# the AXI read data then took hold buffers that broke setup at SS. The feed
# now comes from the tap itself, a pad buffer earlier.
set gate_feed_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
set gated_clock_names [lmap net $gated_nets {$net getName}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_iterm [$inst findITerm CLK]
  set clock_input [$clock_iterm getNet]
  if {$clock_input eq "NULL"} continue
  set name [$clock_input getName]
  if {$name eq [[[$block findBTerm pclk] getNet] getName] || $name in $gated_clock_names} continue
  set y [lindex [center [$inst getBBox]] 1]
  set nearest 0
  for {set row 1} {$row < 4} {incr row} {
    if {abs($y - [lindex $tap_y $row]) < abs($y - [lindex $tap_y $nearest])} {
      set nearest $row
    }
  }
  set root [lindex $tap_nets $nearest]
  lassign [center [[[$root getFirstOutput] getInst] getBBox]] root_x root_y
  $clock_iterm disconnect
  $clock_iterm connect [add_buffer $gate_feed_buffer $root $root_x $root_y clock_gate_feed]
  puts "clock: [$inst getName] fed from the tap of station $nearest"
}
global_connect
detailed_placement
estimate_parasitics -placement

# A pad buffer adds about 22 ps at SS. The count is rounded down, so the
# trees approach the target from below. Station trees come first, because
# the clock gates hang on them.
set pad_delay 22.0
for {set round 0} {$round < 3} {incr round} {
  set target [expr {[mean_arrival $slice_clock_pins] + $slice_latency}]
  set roots [expr {$round == 0 ? $local_nets : [concat $local_nets $gated_nets]}]
  foreach root $roots {
    set sinks [tree_sinks $root]
    if {![llength $sinks]} continue
    set arrival [mean_arrival $sinks]
    set count [expr {int(floor(($target - $arrival) / $pad_delay))}]
    puts [format "clock: %s, %d flip-flops at %.1f ps, target %.1f ps, %d pad buffers" \
      [$root getName] [llength $sinks] $arrival $target [expr {max($count, 0)}]]
    if {$count > 0} {
      pad_net $root $count
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# The port budgets count from the register nearest the mean arrival, chosen
# when the constraints are read, so they are read again on the padded tree.
# With the choice made before padding, the AXI inputs were timed against a
# register 140 ps early and hold repair spent 887 buffers on them (run T6).
read_sdc constraints/parma_tqm.sdc
report_clock_skew
report_clock_latency

# repair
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
