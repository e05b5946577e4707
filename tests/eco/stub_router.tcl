# An ECO session whose router stops with DRT-1231, as the kit's router did in
# the first sign-off runs, at the scan-enable pin of a flop with an indexed
# name. Each failed session adds one net to the round's unroute list, so the
# next session picks the next such flop.
rename detailed_route {}
proc detailed_route {args} {
  set block [ord::get_db_block]
  set skip 0
  if {[file exists $::env(UNROUTE)]} {
    set skip [llength [split [string trim [read [set f [open $::env(UNROUTE)]]]] \n]]
    close $f
  }
  foreach inst [$block getInsts] {
    if {[string match {SDFH*} [[$inst getMaster] getName]] && [string first {\[} [$inst getName]] >= 0} {
      if {$skip == 0} {
        utl::error DRT 1231 "Pin [$inst getName]/SE does not have access point"
      }
      incr skip -1
    }
  }
  utl::error DRT 9999 "stub router: no flop left to stop at"
}
source [file join [file dirname [info script]] .. .. $::env(STUB_SCRIPT)]
