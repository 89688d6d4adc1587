# Slice power grid: M1/M2 rails, M5/M6 straps, supply pins on M6
set database 2_floorplan.odb
source $::env(FLOW_DIR)/setup.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The M6 straps are the supply pins. VDD and VSS alternate every 2.6 um,
# so a 202.8 um pair-row pitch of the top is 39 periods, and the top's M8
# straps land on them in every row and in both orientations.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The core's M5 straps stand 2.7 um apart. At 5.4 um (S10) the worst static
# drop, 0.70% on VDD and 0.85% on VSS, sat at clock buffers at the row ends
# beside the register files, fed from a strap on one side only over up to
# 5.4 um of 18 nm rail.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.312 -pitch 5.2 -offset 1.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM and register file rails on M4
# The macros draw most of the slice's current (55 of 68 mW in run S8). With
# the core grid's M5 straps alone the static drop at them was 0.96% against
# 0.5% (S8), and with straps twice as dense over the macros 0.67% (S9), worst
# at the register files, which draw 2 mW on 8.4 x 28 um, 2.4 times the
# SRAMs' density. Over the macros the M5 straps now stand four times as
# dense as over the cells: six pairs cross each register file rail.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1.0 0.54 1.0 0.54}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# A supply that is not joined to every cell and macro stops the flow.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
