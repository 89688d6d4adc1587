# Detailed routing of a patched top with its kept wires, shared by
# top_finish.tcl and top_final.tcl.
#
# A wire kept from the earlier route may end on a pin just inside a
# router worker's edge while all of that pin's access points lie in the
# next worker. The worker then takes the pin and stops the whole run
# (DRT-1231). T15's first route after the patch stopped so twice, on the
# scan enable of a station register whose M2 wire ended at x = 179.55 um,
# the edge of the first iteration's workers. The pin's net loses its wire
# and routing starts again, at most three times. The messages are read
# from a copy that the logger keeps while routing runs.
proc route_kept_wires {tag report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report \
                         -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![string match *DRT-1231* $message] || $attempt >= 3} {
      error "$tag: detailed routing stopped: $message"
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      error "$tag: detailed routing stopped on DRT-1231 and no pin was read from its messages"
    }
    set removed 0
    foreach {- pin} $pins {
      # The router names the pin as the database does, brackets escaped.
      if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} {
        error "$tag: pin name $pin not understood"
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
    if {!$removed} {
      error "$tag: DRT-1231 on pins whose nets have no wire left: $pins"
    }
    puts "$tag: attempt $attempt stopped at [expr {[llength $pins] / 2}] pins without access;\
      wires of $removed nets removed, routing again"
  }
}
