# Top ECO on the routed database, first session: cells added and resized
# The threshold-voltage ECO (eco.tcl) leaves every wire as routed, and on T9
# it left what only new or larger cells can mend: setup -12.0 ps at SS on
# AXI read data behind three HB4 hold cells, hold -2.9 ps at FF on enqueue
# inputs into the enqueue port, about 50 pins over the 320 ps slew limit
# (the worst a scan enable spread over 270 um of four clock gates) and two
# register clock pins over the 60 ps clock pin limit at TT, each on an inner
# net of its station's tree. This session makes those edits on the
# extracted parasitics of the ECO, places the new cells with every other
# cell held, removes the wires of each net whose pins changed and routes
# those nets globally. top_finish.tcl routes them in detail and fills.
set corners {SS FF}
set database 6_4_eco.odb
source $::env(FLOW_DIR)/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/parma_tqm.sdc

# Extraction on this database would drop the router's patch wires, so the
# parasitics are those that the ECO extracted from the same wires.
foreach scene $corners {
  read_spef -corner $scene $build/6_4_eco.spef
}
puts "top_eco: before the edits"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes SS -format end -digits 1 -group_path_count 5
report_checks -path_delay min -scenes FF -format end -digits 1 -group_path_count 5

# what each cell and net is before the edits
set before_inst [dict create]
foreach inst [$block getInsts] {
  dict set before_inst [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_net [dict create]
foreach net [$block getNets] {
  dict set before_net [$net getName] [net_pins $net]
}

# The router follows every edit from here on.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# clock pins
# A register whose clock pin hangs on an inner net of its tree, among the
# leaf buffers, sees that net's slow edge (T9: 137.5 ps at TT on
# u_north_band.axi_araddr[18], on a net of 110 um). Each register clock pin
# over the target at SS, which is slower than TT, gets a buffer of its own
# beside it, of the tree's smallest size.
set clock_slew_target 55.0
set clock_buffer BUFx4_ASAP7_75t_SL
set clock_fixes 0
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {![string match *DF* $master] && ![string match DHL* $master] && ![string match DLL* $master]} continue
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_target} continue
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set buffer_loads 0
  foreach load $loads {
    if {[string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} {
      incr buffer_loads
    }
  }
  # the database's own objects, since names with brackets are escaped
  # differently in the timer
  set db_pin [sta::sta_to_db_pin $pin]
  lassign [[$db_pin getInst] getLocation] x y
  puts [format "top_eco: clock pin %s at %.1f ps on %s (%d loads, %d buffers)" \
    [get_full_name $pin] $slew [get_full_name $net] [llength $loads] $buffer_loads]
  if {!$buffer_loads} {
    # a leaf net: its driver is too small for its registers
    puts "top_eco: clock pin [get_full_name $pin] is on a leaf net, left for the report"
    continue
  }
  incr clock_fixes
  insert_buffer -buffer_cell $clock_buffer -load_pins $pin \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name clock_eco -net_name clock_eco_net
  # The new net is the one at the clock pin now.
  [$db_pin getNet] setSigType CLOCK
}
puts "top_eco: $clock_fixes register clock pins given a buffer of their own"

# slew and capacitance
# The limit is the kit's 320 ps; the margin covers the difference between
# this extraction and sign-off's own.
set_max_transition 320 [current_design]
# The new nets carry no parasitics in this session, and on T10's first
# route repair had chosen HB1xp67 delay cells as repeaters on the long
# scan and enqueue wires into the slices (1.6 ns of slew, -146 ps of setup
# once routed). Delay cells are kept from every repair but hold's.
set_dont_use [get_lib_cells */HB*]
repair_design -slew_margin 5 -cap_margin 10

# Repair leaves two kinds of net over the limit (T10's first try): the scan
# enable, whose value the constraints fix in each mode, so that repair passes
# it by while the limit still holds on it (405 ps at a clock gate's SE, 180 um
# from its driver), and a slice output's long wire into a station register.
# Each gets a buffer halfway between its driver and its slow loads, which
# it then drives; a second round takes what the first leaves.
set slew_buffer BUFx4_ASAP7_75t_R
set slew_fixes 0
proc slow_loads {limit} {
  set loads [dict create]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes SS -max_count 100000
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    set name [lindex [split [string trim $line] " "] 0]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {![llength $pin]} {
      if {![llength [get_ports -quiet $name]]} { error "top_eco: slew pin $name not found" }
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[get_property $pin direction] eq "input"} {
      dict set loads [get_full_name $net] [get_full_name $pin] $pin
    } else {
      # a slow driver: its loads beyond half the slew limit go behind the buffer
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        if {[get_property $load slew_max] > $limit / 2} {
          dict set loads [get_full_name $net] [get_full_name $load] $load
        }
      }
    }
  }
  return $loads
}
proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  return [list $x $y]
}
for {set round 1} {$round <= 2} {incr round} {
  set by_net [slow_loads 320.0]
  dict for {net_name pins} $by_net {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "top_eco: slew on $net_name left: no single driver pin"
      continue
    }
    set loads [dict values $pins]
    lassign [pin_xy $driver] x0 y0
    set x1 0.0
    set y1 0.0
    foreach load $loads {
      lassign [pin_xy $load] x y
      set x1 [expr {$x1 + $x / double([llength $loads])}]
      set y1 [expr {$y1 + $y / double([llength $loads])}]
    }
    set location [list [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]]
    set net_option [expr {[llength $loads] > 1 ? [list -net $net] : {}}]
    puts "top_eco: slew round $round, buffer on $net_name for [llength $loads] loads at $location"
    insert_buffer -buffer_cell $slew_buffer {*}$net_option -load_pins $loads -location $location \
      -buffer_name slew_eco -net_name slew_eco_net
    incr slew_fixes
  }
}
puts "top_eco: $slew_fixes buffers for slew that repair left"

# clock gates
# A gate's enable is timed against the gate's own clock pin, which sits
# ahead of the pad buffers that bring its tree to the target, so an enable
# from a port has about 300 ps less than a register would: the north band's
# head gate enable from axi_rvalid read +0.2 ps here and -0.8 ps at T9's
# sign-off. Such a gate takes its first pad buffer in front of its clock
# pin instead of behind its output: its registers see about the same
# latency, and its enable gains the buffer's delay.
set gate_margin 5.0
set gate_moves 0
proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_name $pin] eq $name} { return $pin }
  }
  error "top_eco: [get_full_name $cell] has no pin $name"
}
foreach cell [get_cells -filter "ref_name=~ICG*" *] {
  set enable [cell_pin $cell ENA]
  if {[get_property $enable slack_max] >= $gate_margin} continue
  set inst [[sta::sta_to_db_pin $enable] getInst]
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set pad [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
  if {$pad eq "NULL" || ![string match clock_pad_* [$pad getName]]} {
    puts "top_eco: clock gate [$inst getName] enable at [get_property $enable slack_max] ps has no pad buffer to move"
    continue
  }
  set pad_master [$pad getMaster]
  set pad_output [[$pad findITerm Y] getNet]
  foreach iterm [$pad_output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $gated
    }
  }
  puts "top_eco: clock gate [$inst getName] enable at [get_property $enable slack_max] ps, pad buffer [$pad getName] moved ahead of its clock pin"
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_output
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell [$pad_master getName] -load_pins [cell_pin $cell CLK] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name clock_eco -net_name clock_eco_net
  [[$inst findITerm CLK] getNet] setSigType CLOCK
  puts "top_eco: its enable now at [get_property $enable slack_max] ps"
  incr gate_moves
}
puts "top_eco: $gate_moves pad buffers moved ahead of clock gates"

# setup
# The hold cells that the earlier repairs put on the AXI inputs are free
# to go here, since hold is repaired again after.
repair_timing -setup -setup_margin 5 -skip_pin_swap -sequence unbuffer,sizeup,swap,buffer \
  -max_buffer_percent 1

# hold
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 4 -setup_margin 5 -max_buffer_percent 1

# A miss that the repair leaves (RSZ-0064) gets a delay cell at its
# endpoint, where the setup slack allows it.
set delay_cell HB1xp67_ASAP7_75t_R
set hold_fixes 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} continue
  if {[get_property $end slack_max] < 60} {
    puts "top_eco: hold at [get_full_name $end] left, setup slack [get_property $end slack_max] ps"
    continue
  }
  lassign [[[sta::sta_to_db_pin $end] getInst] getLocation] x y
  incr hold_fixes
  insert_buffer -buffer_cell $delay_cell -load_pins $end \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name hold_eco -net_name hold_eco_net
}
puts "top_eco: $hold_fixes delay cells put at hold endpoints"

# placement of new and resized cells
# Every other cell is held where it is routed, so that only nets on changed
# cells need new wires.
set held {}
set free 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_inst $name] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $before_inst $name] master
    if {$master eq [$inst getMaster]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
      continue
    }
  }
  incr free
}
puts "top_eco: $free cells new or resized, [llength $held] held"
set wanted [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before_inst [$inst getName]]} {
    dict set wanted [$inst getName] [$inst getLocation]
  }
}
detailed_placement
# how far legalisation took the new cells from where the repairs put them
set moves {}
dict for {name xy} $wanted {
  lassign $xy x0 y0
  lassign [[$block findInst $name] getLocation] x y
  lappend moves [list [expr {(abs($x - $x0) + abs($y - $y0)) / 1000.0}] $name]
}
foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 4] {
  puts "top_eco: new cell [lindex $move 1] moved [lindex $move 0] um in legalisation"
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net whose pins changed, or whose cells moved or changed
# master, are removed for the router.
set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_inst $name] || [dict get $before_inst $name] ne
      [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]} {
    dict set changed_insts $name 1
  }
}
set removed 0
foreach net [$block getNets] {
  set name [$net getName]
  set touched [expr {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "top_eco: [dict size $changed_insts] cells changed, wires of $removed nets removed"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_parma_tqm.rpt

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "top_eco: $unrouted nets for detailed routing"

puts "top_eco: after the edits, old nets on the ECO's extraction"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes SS -format end -digits 1 -group_path_count 5
report_checks -path_delay min -scenes FF -format end -digits 1 -group_path_count 5
report_check_types -max_slew -max_capacitance -violators -scenes SS
write_db $build/6_5_eco.odb
