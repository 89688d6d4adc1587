# Detailed routing of a patched top with its kept wires, shared by
# top_finish.tcl and top_final.tcl.
#
# A wire kept from the earlier route may end on a pin just inside a
# router worker's edge while none of that pin's access points lies in the
# worker. The worker then takes the pin and stops the whole run
# (DRT-1231). T15's first route after the patch stopped so, on the scan
# enable of a station register whose M2 wire ended at x = 179.55 um, the
# edge of the first iteration's workers. top_grid_ends.tcl frees such pins
# before routing. Should a stop come all the same, the pins named in its
# messages go to a list, this session fails, and the next session (the
# stage runs at most three) starts again from the same database and frees
# the listed pins' nets first. A second detailed_route in the same session
# is not used: on T15 it started from the failed run's leftovers and ended
# with 3,076 violations that no iteration reduced.
source $::env(FLOW_DIR)/top_grid_ends.tcl

proc route_kept_wires {tag report} {
  set block [ord::get_db_block]
  if {![info exists ::env(ROUTE_ACCESS)]} {
    error "$tag: ROUTE_ACCESS (the list of pins without access) is not set"
  }
  set list $::env(ROUTE_ACCESS)
  free_pins_at_grid_lines $tag
  set listed {}
  if {[file exists $list]} {
    set channel [open $list]
    set listed [split [string trim [read $channel]] "\n"]
    close $channel
  }
  set removed 0
  foreach pin $listed {
    # The router names a pin as the database does, brackets escaped.
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} {
      error "$tag: pin name $pin in $list not understood"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "$tag: cell of $pin not found" }
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL"} { error "$tag: pin $pin not found" }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "$tag: [llength $listed] pins listed by earlier sessions, wires of $removed nets removed"

  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report \
                       -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    set pins {}
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      lappend pins $pin
    }
    if {[string match *DRT-1231* $message] && [llength $pins]} {
      set channel [open $list a]
      puts $channel [join $pins "\n"]
      close $channel
      error "$tag: detailed routing stopped on DRT-1231 at [llength $pins] pins, listed in $list"
    }
    error "$tag: detailed routing stopped: $message"
  }
  set left [drt::detailed_route_num_drvs]
  if {$left} {
    error "$tag: detailed routing ended with $left violations"
  }
}
