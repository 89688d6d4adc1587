# Top power grid: spine rails and straps, M8/M9 mesh, stacked vias onto the slices' M6 pins
set database 2_floorplan.odb
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M8 straps run over the slices' M6 supply pins, which repeat every
# 5.2 um. The offset is taken from slice 0's first VDD pin, and the pair-row
# pitch of 39 periods puts every other row on the same straps.
set slice ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tqm_slice" && [regexp {g_slice\\?\[0\\?\]} [$inst getName]]} {
    set slice $inst
  }
}
set vdd_center ""
foreach mterm [[$slice getMaster] getMTerms] {
  if {[$mterm getName] ne "VDD"} continue
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} continue
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$vdd_center eq "" || $center < $vdd_center} { set vdd_center $center }
    }
  }
}
set core [$block getCoreArea]
set strap_width 1.2
set strap_pitch 10.4
set first_vdd [expr {([[$slice getBBox] yMin] + $vdd_center - [$core yMin]) / 1000.0}]
# pdngen measures the offset to the centre of the first VSS strap, and
# VDD follows one strap width and spacing (2.6 um) above it.
set m8_offset [expr {fmod($first_vdd - 2.6, $strap_pitch)}]

# grid
# The spine's cells reach the M8 straps from their M5 straps by stacked vias,
# which leaves M6 and M7 to the spine's signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {2.6 - $strap_width}] \
  -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices: stacked vias from the M8 straps down to their M6 pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tqm_slice \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slices -layers {M6 M8} -cut_pitch {0.078 0.078}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
