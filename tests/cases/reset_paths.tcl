# Report of the rst_n gate paths on a small design, and the report's failures
# RESET_PATHS_CASE=CASE RESET_PATHS_OUT=DIR sta -no_init -exit tests/cases/reset_paths.tcl
# CASE is pass, or one that must fail: unbounded (one port's bound taken off,
# its clocked check left), false (one port's path false) or cut (one port no
# longer reached from rst_n)
set here [file dirname [info script]]
set ::flat_library_only 1
source [file join $here .. .. scripts flat_timing.tcl]
set case [flat::setting RESET_PATHS_CASE pass]
set out [flat::setting RESET_PATHS_OUT]

set lib_dir [flat::setting FLOW_HOME]/platforms/asap7/lib/NLDM
foreach name {INVBUF_RVT_SS_nldm_220122.lib.gz SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz} {
  read_liberty [flat::need_file $lib_dir/asap7sc7p5t_$name]
}
read_verilog [flat::need_file $here/reset_paths.v]
link_design reset_paths_top

switch $case {
  cut {
    disconnect_pin rst_n [get_pins g3/B]
    connect_pin {d[3]} [get_pins g3/B]
  }
}

create_clock -name core_clk -period 910 [get_ports clk]
set_input_delay 0 -clock core_clk [get_ports {rst_n d}]
set_output_delay 680 -clock core_clk [get_ports axi_*]
set bounded {axi_awvalid axi_wvalid axi_arvalid axi_bready axi_rready}
if {$case in {unbounded false}} {
  set bounded {axi_awvalid axi_wvalid axi_arvalid axi_rready}
}
if {$case eq "false"} {
  set_false_path -from [get_ports rst_n] -to [get_ports axi_bready]
}
set_max_delay 1820 -from [get_ports rst_n] -to [get_ports $bounded] -ignore_clock_latency

set rows [flat::reset_axi_paths $out/reset_axi_$case.csv]
# The AND gate alone, with no wire, settles well inside the bound and the
# required time is the bound less the output budget.
foreach row $rows {
  lassign $row name delay required slack
  if {$delay <= 0 || $delay > 100} {
    flat::fail "reset paths: $name delay $delay ps outside 0 to 100"
  }
  if {abs($required - 1140) > 0.05 || abs($slack - ($required - $delay)) > 0.05} {
    flat::fail "reset paths: $name required $required ps, slack $slack ps"
  }
}
puts "PASS: reset paths, case $case"
exit 0
