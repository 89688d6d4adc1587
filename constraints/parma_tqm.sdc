# parma_tqm top constraints (units ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "parma_tqm.sdc: unknown mode $mode"
}

# core clock
set core_period [dict get {func 1250 shift 10000} $mode]
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode
if {$mode eq "shift"} {
  # Shift holds the scan enable and opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
  # Shift holds test mode, which also bypasses both reset synchronisers.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional operation requires scan enable low.
  set_case_analysis 0 [get_ports scan_en]
  # Functional operation requires test mode low.
  set_case_analysis 0 [get_ports test_mode]
}

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

proc port_budget {outside budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# enqueue
port_budget $core_outside 500 \
  [get_ports {enq_valid enq_qid[*] enq_desc[*]}] \
  [get_ports enq_ready]

# dequeue request and response
port_budget $core_outside 560 \
  [get_ports {deq_req_valid deq_req_qid[*] deq_rsp_ready}] \
  [get_ports {deq_req_ready deq_rsp_valid deq_rsp_desc[*] deq_rsp_qid[*] deq_rsp_drop deq_rsp_empty}]

# host AXI
port_budget $core_outside 680 \
  [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*] axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*]}] \
  [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_wvalid axi_wdata[*] axi_bready axi_arvalid axi_arid[*] axi_araddr[*] axi_rready}]

# APB
port_budget $apb_outside 4000 \
  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}] \
  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan chains
# The last chain of the spine (19) holds the APB bridge, which shifts on
# pclk. In shift the chains get 40% of the 10 ns period on each side. In
# operation the scan ports carry nothing, and 250 ps leaves room for the wire
# across a west or east slice to its spine-facing pins.
set scan_budget [dict get {func 250 shift 4000} $mode]
set apb_chain 19
set core_scan_inputs {}
set core_scan_outputs {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set name [get_full_name $port]
  if {$name in [list "scan_in\[$apb_chain\]" "scan_out\[$apb_chain\]"]} continue
  if {[string match scan_in* $name]} {
    lappend core_scan_inputs $port
  } else {
    lappend core_scan_outputs $port
  }
}
port_budget $core_outside $scan_budget $core_scan_inputs $core_scan_outputs
port_budget $apb_outside $scan_budget [get_ports "scan_in\[$apb_chain\]"] [get_ports "scan_out\[$apb_chain\]"]

# clock domain crossings
set crossing_bound [expr {2 * $core_period}]
# The APB bridge passes each access by a four-phase handshake through
# two-stage synchronisers, and holds address and data while the request is
# up. The receiving side acts on them only from the second edge after its
# synchroniser sees the request, so every crossing path gets two periods of
# the core clock and no hold check.
set_max_delay $crossing_bound -from [get_clocks core_clk] -to [get_clocks apb_clk] -ignore_clock_latency
# The request, address and write data cross the other way with the same bound.
set_max_delay $crossing_bound -from [get_clocks apb_clk] -to [get_clocks core_clk] -ignore_clock_latency
# The handshake makes hold across the crossing meaningless.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# As above, in the other direction.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# asynchronous resets
# The resets get an arrival at the clock edge of the domain they are
# synchronised to, so that the bounds below have a start. The bounds replace
# the clocked checks.
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_input_delay 0 -clock apb_clk [get_ports presetn]
# rst_n is asynchronous and reaches the core and bridge reset synchronisers
# (in test mode the whole core reset tree). It must settle within one core
# period, and has no hold check.
set_max_delay $core_period -from [get_ports rst_n] -ignore_clock_latency
# No hold relation exists to an asynchronous reset.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous to both clocks and reaches the bridge's reset
# synchroniser. It must settle within one APB period.
set_max_delay 10000 -from [get_ports presetn] -ignore_clock_latency
# No hold relation exists to an asynchronous reset.
set_false_path -hold -from [get_ports presetn]

# The AXI valids and readies are gated by rst_n directly, one gate each,
# because the interconnect shares rst_n and the synchronised reset reaches
# their flops cycles late. rst_n falls at any phase, so a fall just before an
# edge leaves one period to the next edge but one. Two periods less the AXI
# output budget guarantee the third edge after the fall, which the interface
# promises.
set_max_delay [expr {2 * $core_period}] -from [get_ports rst_n] \
  -to [get_ports {axi_awvalid axi_wvalid axi_arvalid axi_bready axi_rready}] -ignore_clock_latency
