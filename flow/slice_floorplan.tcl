# Slice floorplan: outline, macros, pins and taps
set top tqm_slice
set netlist $::env(BUILD_DIR)/1_synth.v
source $::env(FLOW_DIR)/setup.tcl

# Every SDC warning is a constraint that matched nothing, so it stops the flow.
tee -variable sdc_report {read_sdc constraints/tqm_slice.sdc}
if {[regexp {WARNING|\[ERROR} $sdc_report]} {
  error "constraints/tqm_slice.sdc: warnings while reading"
}

# outline
# The height gives the top its 1:2 outline (see the plan, Floorplan): 715
# rows, so that a pair row and its 9.75 um channel are 39 periods of the 5.2 um
# M6 supply straps. The cell area sets the width.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.53
set margin 1.08
set die_height [expr {715 * 0.27}]
set core_height [expr {$die_height - 2 * $margin}]
set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
set die_width [expr {ceil(($core_width + 2 * $margin) / 0.432) * 0.432}]
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, die [format %.3f $die_width] x $die_height um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# macros
# Every macro faces its pins east toward the spine (MY). From the west edge:
# a column with the two tail windows, a column with the two head windows, then
# the register files, each column followed by a channel for its interface
# registers. The SRAMs are flush with the core's south and north edges, so
# that no short rows without taps are left beside them.
set tail {}
set head {}
set regfiles {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {[string match -nocase *tail* [$inst getName]]} { lappend tail $inst }
      if {[string match -nocase *head* [$inst getName]]} { lappend head $inst }
    }
    fakeregfile_64x64 { lappend regfiles $inst }
  }
}
if {[llength $tail] != 2 || [llength $head] != 2 || [llength $regfiles] != 4} {
  error "floorplan: expected 2 tail, 2 head and 4 register file macros"
}

set channel 6.48
set row 0.27
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_south [expr {[$core yMin] / 1000.0}]
set core_north [expr {[$core yMax] / 1000.0}]
set ram_height [expr {[[[lindex $tail 0] getMaster] getHeight] / 1000.0}]
set north_y [expr {$core_south + floor(($core_north - $ram_height - $core_south) / $row) * $row}]
set x $core_x
foreach column [list $tail $head] {
  lassign $column south north
  place_macro -macro_name [$south getName] -location [list $x $core_south] -orientation MY
  place_macro -macro_name [$north getName] -location [list $x $north_y] -orientation MY
  set x [expr {[[$south getBBox] xMax] / 1000.0 + $channel}]
}

set rf_height [expr {[[[lindex $regfiles 0] getMaster] getHeight] / 1000.0}]
set rf_gap 0.54
set y [expr {$core_south + round(([$core dy] / 1000.0 - 4 * $rf_height - 3 * $rf_gap) / 2 / $row) * $row}]
foreach inst $regfiles {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  set y [expr {[[$inst getBBox] yMax] / 1000.0 + $rf_gap}]
}
foreach inst [concat $tail $head $regfiles] {
  $inst setPlacementStatus FIRM
}

# pins
# All pins are on the east edge, from south to north: scan and control,
# enqueue, dequeue, clock and reset at the middle, host read, host write.
# The order does not change under MY, so both columns of the top use it.
set south_groups {
  {scan_en test_mode scan_in* scan_out* init_done time_now* cfg_* evt_*}
  {enq_*}
  {deq_req_* deq_rsp_*}
}
set middle_group {clk rst_n}
set north_groups {
  {ar_* r_*}
  {wr_* b_*}
}

# Ports in the listed order of patterns, each bus from bit 0 upward.
proc ordered_ports {groups} {
  upvar 1 placed placed
  set names {}
  foreach group $groups {
    foreach pattern $group {
      set matched {}
      foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && ![info exists placed($name)]} {
          lappend matched $name
          set placed($name) 1
        }
      }
      if {![llength $matched]} { error "floorplan: no port matches $pattern" }
      lappend names {*}[lsort -dictionary $matched]
    }
  }
  return $names
}

set south [ordered_ports $south_groups]
set middle [ordered_ports [list $middle_group]]
set north [ordered_ports $north_groups]
if {[array size placed] != [llength [$block getBTerms]]} {
  error "floorplan: ports outside every pin group"
}

# Alternate M4 (pitch 48 nm) and M6 (pitch 64 nm) tracks, so that
# neighbouring pins are two tracks apart on their own layer.
set layers {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
proc place_edge_pins {names low high} {
  upvar 1 layers layers die_width die_width
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    lassign [dict get $layers $layer] offset pitch width
    set y [expr {$low + ($index + 0.5) * $step}]
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $die_width $y] \
      -pin_size [list 0.24 $width] -force_to_die_boundary -placed_status
    incr index
  }
}

set middle_y [expr {$die_height / 2}]
set gap 1.0
place_edge_pins $south $margin [expr {$middle_y - $gap}]
place_edge_pins $middle [expr {$middle_y - $gap}] [expr {$middle_y + $gap}]
place_edge_pins $north [expr {$middle_y + $gap}] [expr {$die_height - $margin}]

# tie cells: one for each load (setup.tcl)
repair_tie_loads

# taps and macro keep-out
# The halo is narrow across (1 um) so that the pin-side channels keep most
# of their rows, and one row pair deep along.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 \
  -halo_width_y 0.54

write_db $build/2_floorplan.odb
