# Libraries, parasitics and cell choices shared by every stage
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set extra_lefs {}
if {[info exists ::env(EXTRA_LEFS)]} {
  set extra_lefs $::env(EXTRA_LEFS)
}

source $platform/liberty_suppressions.tcl

# cell views at one corner, the slow one unless a stage names another
# Stages that repair hold set corners to {SS FF} and get both, with SS as
# the first, so that setup is judged there.
if {![info exists corner]} {
  set corner SS
}
if {![info exists corners]} {
  set corners [list $corner]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  foreach vt {L R SL} {
    foreach group {AO_${vt}VT_${view_corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${view_corner}_nldm_220122.lib.gz \
                   OA_${vt}VT_${view_corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${view_corner}_nldm_211120.lib.gz \
                   SEQ_${vt}VT_${view_corner}_nldm_220123.lib} {
      read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
  }
  read_liberty {*}$corner_option $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty {*}$corner_option $platform/lib/NLDM/fakeregfile_64x64.lib
  if {[info exists ::env(EXTRA_LIBS)]} {
    foreach lib $::env(EXTRA_LIBS) {
      read_liberty {*}$corner_option [string map [list CORNER $view_corner] $lib]
    }
  }
}

# design: a netlist for the first stage, else the previous stage's database
if {[info exists netlist]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  foreach lef $extra_lefs {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $top
} else {
  read_db $build/$database
}

source $platform/setRC.tcl

# The platform prices clock wires at 51 ohm/um, a lower-layer figure. The
# tree runs on M5 and above (19 ohm/um), so it is estimated on M5.
set_wire_rc -clock -layer M5

# cell choices, as in synthesis but with the scan flops
# The fractional-drive cells that the platform bars stay free, because
# synthesis maps most gates to them and repair must be able to size them.
# DFFHQx4 has no scan twin, and clock gates come only from the RTL.
set_dont_use {DFFHQx4_ASAP7* ICG*}

# NAND5xp2's output pin on M1 lies 9 nm inside its cell edge, where every
# other signal pin of the kit keeps 14 nm or more. Abutting an MAJIxp5's
# output (17 nm) it left the one M1 spacing marker of detailed routing in
# S10, which the router cannot mend because both shapes are pins. A site of
# padding on each side keeps any neighbour's pin off it in every legalisation.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match NAND5xp2_ASAP7_75t_* [$master getName]]} {
      lappend padded_masters [$master getName]
    }
  }
}
if {[llength $padded_masters] != 3} {
  error "expected NAND5xp2 in three threshold voltages, found: $padded_masters"
}
set_placement_padding -masters $padded_masters -left 1 -right 1

# One tie cell for each load of a constant. Synthesis gives each constant
# one tie cell: in run T6 one TIELO drove 641 inputs of the top's stations
# (11 ns of slew, nearly all of its 2,290 slew misses), and in S9 one drove
# 123 inputs of the slice (5.0 ns). Placement then sets each beside its load.
proc repair_tie_loads {} {
  set tie_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master] && $master ni $tie_masters} {
      lappend tie_masters $master
    }
  }
  foreach master $tie_masters {
    set lib_cell [lindex [get_lib_cells $master] 0]
    set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
    set library [get_name [get_property $lib_cell library]]
    repair_tie_fanout -separation 0 $library/$master/$port
  }
  # The repair sets a tie cell at its load, which for a macro input lies
  # inside the macro, off every row: global placement places them all.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus NONE
    }
  }
}
