# Top floorplan: eight slices around the spine, bands, pins and taps
set top parma_tqm
set netlist $::env(BUILD_DIR)/1_synth.v
source $::env(FLOW_DIR)/setup.tcl

tee -variable sdc_report {read_sdc constraints/parma_tqm.sdc}
if {[regexp {WARNING|\[ERROR} $sdc_report]} {
  error "constraints/parma_tqm.sdc: warnings while reading"
}

# outline
# From the west: edge margin, west slice column, channel, spine, channel,
# east slice column, edge margin. From the south: south band, four pair rows
# with channels between them, north band.
set db [ord::get_db]
set block [ord::get_db_block]
set slice_master [$db findMaster tqm_slice]
set slice_width [expr {[$slice_master getWidth] / 1000.0}]
set slice_height [expr {[$slice_master getHeight] / 1000.0}]
set edge 5.0
set spine 64.0

# The pair-row pitch is a whole number of the slices' 5.2 um supply strap
# periods, so that the M8 straps land on every row, with a channel of at
# least 8 um between rows.
set strap_period 5.2
set row_pitch [expr {ceil(($slice_height + 8.0) / $strap_period) * $strap_period}]
set channel [expr {$row_pitch - $slice_height}]
if {$channel > 10.0} { error "floorplan: pair-row channel [format %.2f $channel] um is over 10 um" }
set south_band 15.0
set north_band 20.0
set die_width [expr {2 * $edge + 2 * $slice_width + 2 * $channel + $spine}]
set die_height [expr {$south_band + 4 * $slice_height + 3 * $channel + $north_band}]
set die_width [expr {ceil($die_width / 0.432) * 0.432}]
set die_height [expr {ceil($die_height / 0.27) * 0.27}]
set margin 1.08
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# slices
# Slice k sits in pair row k/2 (row 0 south), in the west column as drawn
# (R0) when k is even and mirrored in the east column (MY) when odd, so both
# copies face their pins to the spine.
set slices {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice_master} continue
  if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "floorplan: cannot tell the slice number of [$inst getName]"
  }
  lappend slices [list $index $inst]
}
if {[llength $slices] != 8} { error "floorplan: expected 8 slices, found [llength $slices]" }
foreach item $slices {
  lassign $item index inst
  set y [expr {$south_band + ($index / 2) * ($slice_height + $channel)}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $edge $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$die_width - $edge - $slice_width}] $y] -orientation MY
  }
  $inst setPlacementStatus FIRM
}

# pins
set tracks {
  M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024}
  M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}
}

# Ports matching the patterns, in pattern order and each bus from bit 0.
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { error "floorplan: no port matches $pattern" }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spreads the pins over a stretch of one edge on two alternating layers.
proc place_edge_pins {names side low high} {
  upvar 1 tracks tracks die_width die_width die_height die_height
  set layers [dict get {north {M5 M7} south {M5 M7} west {M4 M6} east {M4 M6}} $side]
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    lassign [dict get $tracks $layer] offset pitch width
    set along [expr {$low + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $side {
      north { set location [list $along $die_height]; set size [list $width 0.24] }
      south { set location [list $along 0]; set size [list $width 0.24] }
      west  { set location [list 0 $along]; set size [list 0.24 $width] }
      east  { set location [list $die_width $along]; set size [list 0.24 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# Core clock and reset enter at the southwest corner. Enqueue and dequeue
# sit on the south edge in front of the spine, where the south band takes them.
set spine_middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M7 -location {8.016 0} -pin_size {0.032 0.24} -force_to_die_boundary -placed_status
place_pin -pin_name rst_n -layer M5 -location {10.02 0} -pin_size {0.024 0.24} -force_to_die_boundary -placed_status
place_edge_pins [ports {enq_* deq_req_* deq_rsp_*}] south [expr {$spine_middle - 80}] [expr {$spine_middle + 80}]

# host AXI along the north edge, centred on the spine
place_edge_pins [ports {axi_ar* axi_r* axi_aw* axi_w* axi_b*}] north \
  [expr {$spine_middle - 150}] [expr {$spine_middle + 150}]

# Chain counts: each slice has its own, and the spine the rest. The spine's
# last chain shifts on pclk.
set slice_chains 0
foreach mterm [$slice_master getMTerms] {
  if {[string match {scan_in\[*\]} [$mterm getName]]} { incr slice_chains }
}
set top_chains [llength [ports {scan_in*}]]
set spine_chains [expr {$top_chains - 8 * $slice_chains}]
set apb_chain [expr {$spine_chains - 1}]

# APB, its scan chain and the test controls on the west edge, beside the
# south band, where the APB bridge sits.
place_edge_pins [concat [ports {pclk presetn apb_*}] "scan_in\[$apb_chain\]" "scan_out\[$apb_chain\]" \
  [ports {scan_en test_mode}]] west $margin [expr {$south_band - 1.0}]

# The spine's core chains leave on the west edge at the channels between
# pair rows and beside the north band, spread evenly over the four, so that
# every chain ends near its pins.
set gaps {}
for {set row 0} {$row < 4} {incr row} {
  set low [expr {$south_band + $row * ($slice_height + $channel) + $slice_height + 1.0}]
  set high [expr {$row < 3 ? $low + $channel - 2.0 : $die_height - $margin}]
  lappend gaps [list $low $high]
}
for {set gap 0} {$gap < 4} {incr gap} {
  set names {}
  for {set chain [expr {$gap * $apb_chain / 4}]} {$chain < ($gap + 1) * $apb_chain / 4} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  place_edge_pins $names west {*}[lindex $gaps $gap]
}

# Each slice's chains on the outer edge of its column, level with the slice.
foreach item $slices {
  lassign $item index inst
  set names {}
  for {set chain 0} {$chain < $slice_chains} {incr chain} {
    set bit [expr {$spine_chains + $slice_chains * $index + $chain}]
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set box [$inst getBBox]
  set low [expr {[$box yMin] / 1000.0 + 20.0}]
  set high [expr {[$box yMax] / 1000.0 - 20.0}]
  place_edge_pins $names [expr {$index % 2 ? "east" : "west"}] $low $high
}

# tie cells: one for each load (setup.tcl)
repair_tie_loads

# taps and slice keep-out
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 \
  -halo_width_y 2.0

write_db $build/2_floorplan.odb
