# SLVT share of the standard cells: SLVT_DB=DATABASE openroad -no_init -exit scripts/slvt_share.tcl
set limit 28.0

proc fail {message} {
  puts "slvt_share FAIL: $message"
  exit 1
}

if {![info exists ::env(SLVT_DB)]} { fail "SLVT_DB is not set" }
set database $::env(SLVT_DB)
if {![file exists $database]} { fail "$database missing" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no design" }
set level [$block getName]

# Macros, taps, fill and decaps are left out.
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} continue
  if {[regexp {^(DECAP|FILLER|TAPCELL)} $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { fail "[$inst getName] is a $name, of no ASAP7 threshold voltage" }
  dict incr counts $vt
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} { fail "$level has no standard cells" }
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share %s cells: L %d, R %d, SL %d of %d" $level \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $total]
puts [format "slvt_share %s %.1f%% (limit %.0f%%)" $level $share $limit]
if {$share > $limit} {
  fail [format "%s %.1f%% of the standard cells are SLVT, over %.0f%%" $level $share $limit]
}
puts "slvt_share $level PASS"
