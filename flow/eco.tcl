# Last setup and hold repair on the routed database, on extracted parasitics
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT)
set block [ord::get_db_block]

# threshold swaps from the session before
# The kit's flavours of a cell share one layout, so the wires stay. The swaps
# go in before the constraints are read, while no tool watches the database.
set swaps [open $::env(SWAPS)]
foreach line [split [string trim [read $swaps]] \n] {
  lassign $line name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  puts "eco: $name now $master"
}
close $swaps

set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set_dont_touch [get_cells -hierarchical {*u_clock_mux/u_gate_* *u_clock_mux/u_join *u_clock_mux/u_scan_inv *u_clock_mux/u_scan_mux_*}]

# The routed wires come extracted with the kit's rules, as sign-off extracts
# them, from a session of their own, since extraction drops the router's
# patches from the database it reads.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
report_worst_slack -max
report_worst_slack -min

# where every cell stands before the repair
# The kit's threshold flavours of a cell share one layout, so a swap between
# them keeps the cell's wires. The key drops the flavour from the master.
set places {}
foreach inst [$block getInsts] {
  set footprint [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}]
  dict set places [$inst getName] [list $footprint {*}[$inst getLocation]]
}
set connections {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    dict set connections [$inst getName]/[[$pin getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
}

global_route -start_incremental

# Nets on which an earlier attempt of this round stopped the router lose their
# wires up front, in a session that starts again from the round's input.
set unroute {}
if {[info exists ::env(UNROUTE)] && [file exists $::env(UNROUTE)]} {
  set unroute_file [open $::env(UNROUTE)]
  set unroute [split [string trim [read $unroute_file]] \n]
  close $unroute_file
}
foreach name $unroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name to route again"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: $name routed again"
}

repair_timing -setup -repair_tns 100
# Only true misses are repaired here. A round with a 5 ps margin touched two
# nets, and the router then stopped on a pin of an untouched net (DRT-1231).
repair_timing -hold -max_buffer_percent 5

# Unchanged cells are locked while the new and resized ones are legalised, so
# that no routed neighbour moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set footprint [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
      && [dict get $places $name] eq [list $footprint {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of new, resized or moved cells lose their wires and are routed again,
# and so do nets that moved to another pin of their cell.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set footprint [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}]
  set unchanged [expr {[dict exists $places $name] && [dict get $places $name] eq [list $footprint {*}[$inst getLocation]]}]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {$unchanged && [dict get $connections $name/[[$pin getMTerm] getName]] eq [$net getName]} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The last attempt of a round routes every net again from the global routes.
if {[info exists ::env(REROUTE_ALL)] && $::env(REROUTE_ALL)} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: every net routed again"
}

# Any other net that has lost its wires is routed again too.
proc unrouted_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend found $net
    }
  }
  return $found
}
foreach net [unrouted_nets $block] {
  dict set touched [$net getName] $net
}
puts "eco: [dict size $touched] nets routed again"

# The router can stop on a pin of a net that the repair did not touch, which
# then has no access point (DRT-1231). A second try in the same session
# worked over the whole die, so the round starts again from its input with
# that net unrouted: the pin goes to the UNROUTE file and the session exits
# with code 3. The error carries only its code, so the pin comes from the log.
if {[dict size $touched]} {
  # tee runs its command as a list, without substitution.
  if {[catch {tee -variable route_log [list detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1]} message]} {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
      error $message
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin_name: $message"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    set unroute_file [open $::env(UNROUTE) a]
    puts $unroute_file [$net getName]
    close $unroute_file
    puts "eco: DRT-1231 at $pin_name, net [$net getName] goes unrouted in the next attempt"
    exit 3
  }

  # A net left open or a marker left by the router fails the round here,
  # since sign-off's deck samples only part of the die.
  set open [unrouted_nets $block]
  if {[llength $open]} {
    error "eco: [llength $open] nets without wires after routing, first [[lindex $open 0] getName]"
  }
  set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
  if {![llength $counts]} {
    error "eco: the router's log gives no count of violations"
  }
  set markers [lindex $counts end]
  if {$markers} {
    error "eco: the router left $markers markers"
  }
}

global_connect
check_placement -verbose

write_db $::env(OUTPUT)
