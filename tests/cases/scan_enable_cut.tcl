# Bad input for the scan shift check: one flop of chain 7 loses its scan enable
# BAD_IN=DATABASE BAD_OUT=DATABASE openroad -no_init -exit tests/cases/scan_enable_cut.tcl
read_db $::env(BAD_IN)
set block [ord::get_db_block]

set first [lindex [[[$block findBTerm {scan_in[7]}] getNet] getITerms] 0]
set flop [$first getInst]
set enable [$flop findITerm SE]
$enable disconnect
$enable connect [odb::dbNet_create $block scan_enable_cut]
puts "scan_enable_cut: [$flop getName]/SE left undriven"

write_db $::env(BAD_OUT)
