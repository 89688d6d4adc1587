# Budget record from made-up flat slacks, and the inputs it must refuse
# tclsh tests/cases/budget_record.tcl [WORK_DIR]
set root [file normalize [file join [file dirname [info script]] .. ..]]
set work [file normalize [lindex [concat $argv /tmp/budget_record_test] 0]]
file delete -force $work
file mkdir $work

set inputs {rst_n time_now[0] time_now[1] cfg_valid cfg_addr[0] cfg_data[0] enq_valid enq_qid[0] enq_desc[0]
            deq_req_valid deq_req_qid[0] ar_taken r_valid r_tag[0] r_data[0] r_err wr_taken b_valid b_err
            scan_in[0] scan_in[1]}
set outputs {init_done evt_mark evt_idle enq_credit deq_rsp_valid deq_rsp_qid[0] deq_rsp_desc[0] deq_rsp_drop
             deq_rsp_empty ar_valid ar_tag[0] ar_qid[0] ar_index[0] r_credit wr_valid wr_qid[0] wr_index[0]
             wr_data[0] scan_out[0] scan_out[1]}
set held {scan_en test_mode}

# One session file per mode and corner. Held pins have no path, and every
# other slack is a number made from the session, slice and pin.
proc sessions {name} {
  global work inputs outputs held
  set dir $work/$name
  file mkdir $dir
  set pins [concat clk $inputs $outputs $held]
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set channel [open $dir/${mode}_${corner}_ports.csv w]
      puts $channel "instance,port,setup_slack_ps,hold_slack_ps"
      for {set index 0} {$index < 8} {incr index} {
        set number 0
        foreach pin $pins {
          incr number
          if {$pin in $held} {
            puts $channel "g_slice\[$index\].u_slice,$pin,,"
            continue
          }
          set setup [expr {($corner eq "SS" ? 100 : 300) + 10 * $index + 0.5 * $number}]
          set hold [expr {($corner eq "SS" ? 40 : 2) + $index + 0.25 * $number - ($mode eq "shift")}]
          puts $channel [format "g_slice\[%d\].u_slice,%s,%.2f,%.2f" $index $pin $setup $hold]
        }
      }
      close $channel
    }
  }
  return $dir
}

proc edit {path from to} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set channel [open $path w]
  puts -nonewline $channel [regsub -all -line -- $from $text $to]
  close $channel
}

# The slice SDC, and variants of it as the budget after
set channel [open $root/constraints/tqm_slice.sdc]
set sdc [read $channel]
close $channel
proc sdc_variant {name map {extra ""}} {
  global work sdc
  set path $work/$name.sdc
  set channel [open $path w]
  puts $channel [string map $map $sdc]
  puts $channel $extra
  close $channel
  return $path
}

proc record {dir {after ""} {options {}}} {
  global root work
  if {$after eq ""} {
    set after [sdc_variant rebudget {"set output_max 500" "set output_max 470"}]
  }
  set out $work/[file tail $dir].csv
  file delete $out
  set command [list tclsh $root/scripts/budget_record.tcl -flat $dir -before $root/constraints/tqm_slice.sdc \
                 -after $after -out $out -before_name constraints/tqm_slice.sdc -after_name [file tail $after] {*}$options]
  set status [catch {exec {*}$command 2>@1} output]

  # A refusal must leave no record, so one left behind counts as a pass.
  if {$status && [file exists $out]} {
    set status 0
    set output "record left behind: $output"
  }
  return [list $status $output]
}

set passed 0
set failed 0
proc expect {name outcome result pattern} {
  global passed failed
  lassign $result status output
  set ok [expr {($outcome eq "pass") == ($status == 0) && [regexp -- $pattern $output]}]
  puts "[expr {$ok ? "ok " : "BAD"}] $name: [lindex [split $output \n] 0]"
  incr [expr {$ok ? "passed" : "failed"}]
}

# good record
proc read_record {name} {
  global work
  set channel [open $work/$name.csv]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

set good [sessions good]
expect good pass [record $good] {written to}
set lines [read_record good]
set row [lsearch -inline $lines {func,enq_credit,*}]
puts "  [lindex $lines 0]"
puts "  [join [lrange [split [lindex $lines 1] ,] 0 10] ,],..."
puts "  [join [lrange [split $row ,] 0 10] ,],..."
expect "2 x 41 ports, 39 columns" pass \
  [list [expr {[llength $lines] != 2 + 2 * 41 || [llength [split [lindex $lines 1] ,]] != 39}] "[llength $lines] lines"] {}
expect "output budget 500 before, 470 after" pass \
  [list [expr {![string match "func,enq_credit,output,500,-30,470,-30,*" $row]}] $row] {}
expect "scan input budget 4 ns in shift" pass \
  [list [expr {[lsearch $lines {shift,scan_in,input,4000,0,4000,0,*}] < 0}] "shift scan_in"] {}
set row [lsearch -inline $lines {func,time_now,*}]
expect "worst bit of time_now" pass [list [expr {![string match "func,time_now,input,400,0,400,0,101.50,40.75,111.50,41.75,*" $row]}] $row] {}
expect "held pin without slack" pass [list [expr {[lsearch -exact $lines "shift,scan_en[string repeat , 37]"] < 0}] "shift scan_en"] {}

file copy $good $work/bits
expect "rows per pin" pass [record $work/bits "" {-rows bit}] {44 slice pins}
set lines [read_record bits]
expect "2 x 44 pins" pass [list [expr {[llength $lines] != 2 + 2 * 44}] "[llength $lines] lines"] {}

# session files it must refuse
set dir [sessions missing]
file delete $dir/shift_FF_ports.csv
expect "missing session file" fail [record $dir] {missing file .*shift_FF_ports.csv}

set dir [sessions header]
edit $dir/func_FF_ports.csv {^instance,port,} {instance,pin,}
expect "header" fail [record $dir] {func_FF_ports.csv: unexpected header}

set dir [sessions malformed]
edit $dir/func_FF_ports.csv {^(g_slice\[3\]\.u_slice,r_err,[^,]*),} {\1;}
expect "malformed line" fail [record $dir] {func_FF_ports.csv line \d+: expected 4 fields}

set dir [sessions number]
edit $dir/func_SS_ports.csv {^(g_slice\[5\]\.u_slice,wr_taken,)[^,]*,} {\1n/a,}
expect "slack that is no number" fail [record $dir] {func_SS_ports.csv line \d+: slack is no number}

set dir [sessions stranger]
edit $dir/shift_FF_ports.csv {^g_slice\[3\](\.u_slice,b_err,)} {g_slice[8]\1}
expect "instance that is no slice" fail [record $dir] {shift_FF_ports.csv line \d+: no slice pin}

set dir [sessions twice]
edit $dir/func_SS_ports.csv {^(g_slice\[1\]\.u_slice,ar_valid,.*)$} "\\1\n\\1"
expect "pin twice" fail [record $dir] {g_slice\[1\]\.u_slice/ar_valid appears twice}

set dir [sessions empty_list]
edit $dir/func_SS_ports.csv {^g_slice\[0\]\.u_slice,.*\n} {}
expect "no pin of slice 0 in func SS" fail [record $dir] {func_SS_ports.csv has no pin of g_slice\[0\]}

set dir [sessions instance]
edit $dir/shift_SS_ports.csv {^g_slice\[7\]\.u_slice,.*\n} {}
expect "missing instance" fail [record $dir] {shift_SS_ports.csv has no pin of g_slice\[7\]}

set dir [sessions port]
edit $dir/func_FF_ports.csv {^g_slice\[2\]\.u_slice,deq_rsp_drop,.*\n} {}
expect "missing port" fail [record $dir] {func_FF_ports.csv has no g_slice\[2\]\.u_slice/deq_rsp_drop}

set dir [sessions extra]
edit $dir/func_FF_ports.csv {^(g_slice\[6\]\.u_slice),evt_idle,(.*)$} "\\1,evt_idle,\\2\n\\1,evt_extra,\\2"
expect "extra port" fail [record $dir] {func_FF_ports.csv has g_slice\[6\]\.u_slice/evt_extra}

set dir [sessions empty]
edit $dir/func_SS_ports.csv {^(g_slice\[4\]\.u_slice,cfg_valid,[^,]*),[^,]*$} {\1,}
expect "empty slack in one copy" fail [record $dir] {hold slack of cfg_valid is empty in slices 4 but not}

set dir [sessions renamed]
foreach path [glob $dir/*_ports.csv] {
  edit $path {^(g_slice\[\d\]\.u_slice),r_err,} {\1,r_error,}
}
expect "SDC pin without slack" fail [record $dir] {r_err matches no slice pin}

# constraints it must refuse
expect "missing SDC" fail [record $good $work/none.sdc] {missing file .*none.sdc}
expect "command outside the stubs" fail [record $good [sdc_variant typo {"set_load 10" "set_load_typo 10"}]] \
  {invalid command name "set_load_typo"}
expect "other source" fail [record $good [sdc_variant source {} {source /tmp/more_constraints.tcl}]] \
  {source /tmp/more_constraints.tcl is not supported}
expect "get_ports option" fail [record $good [sdc_variant regexp {} {set_load 1 [get_ports -regexp {^r_.*}]}]] \
  {get_ports -regexp is not supported}
expect "delay option" fail \
  [record $good [sdc_variant network {} {set_input_delay -clock core_clk -network_latency_included 5 [get_ports rst_n]}]] \
  {set_input_delay -network_latency_included is not supported}
expect "two port lists" fail [record $good [sdc_variant lists {} {set_input_delay 5 [get_ports rst_n] [get_ports r_err]}]] \
  {more than one port list}
expect "no delay value" fail [record $good [sdc_variant value {} {set_input_delay -clock core_clk [get_ports rst_n]}]] \
  {no delay or no ports}
expect "input and output delay" fail \
  [record $good [sdc_variant both {} {set_output_delay -clock core_clk -max 10 [get_ports rst_n]}]] \
  {rst_n has both an input and an output delay}
expect "direction changed" fail \
  [record $good [sdc_variant turned [list "slice_inputs \[get_ports \{rst_n " "slice_outputs \[get_ports rst_n\]\nslice_inputs \[get_ports \{"]]] \
  {rst_n is an output in .* but an input before}
expect "min without max" fail [record $good [sdc_variant min {} {set_input_delay -clock core_clk -min 0 [get_ports scan_en]}]] \
  {scan_en has no max delay}

expect "bits with different budgets" fail \
  [record $good [sdc_variant bus {} {set_input_delay -clock core_clk -max 350 [get_ports {time_now[1]}]}]] \
  {bits of time_now have different budgets in mode func}

# arguments it must refuse
expect "unknown row kind" fail [record $good "" {-rows bus}] {-rows is bus, not port or bit}
expect "unknown option" fail [record $good "" {-corner SS}] {unknown option -corner}
expect "odd arguments" fail [record $good "" {-flat}] {usage:}
set status [catch {exec tclsh $root/scripts/budget_record.tcl -flat $good -before x -after y 2>@1} output]
expect "missing option" fail [list $status $output] {-out is not given}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
