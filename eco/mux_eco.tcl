# Clock mux balance ECO on the released routed database: new cells and pin orders, legalised and routed in place
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] mux_cells.tcl]
read_db $::env(INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# The port buffer has a name with a number that the flow gave it.
set port_buffer [[[[$block findInst u_clock_mux/u_gate_a/u_icg] findITerm CLK] getNet] getFirstOutput]
if {$port_buffer eq "NULL" || ![string match clk_a_port_buffer* [[$port_buffer getInst] getName]]} {
  error "eco: no port buffer drives the clk_a gate"
}
dict set mux_masters [[$port_buffer getInst] getName] [dict get $mux_masters clk_a_port_buffer]
dict unset mux_masters clk_a_port_buffer

# where every cell stands before the change
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# Nets on which an earlier attempt stopped the router lose their wires up
# front, in a session that starts again from the released database.
set unroute {}
if {[file exists $::env(UNROUTE)]} {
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

# new masters
set changed {}
set grown {}
dict for {name master} $mux_masters {
  set inst [$block findInst $name]
  set new [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL"} {
    error "eco: no instance $name or master $master"
  }
  if {[[$inst getMaster] getName] ne $master} {
    set dont_touch [$inst isDoNotTouch]
    if {[$new getWidth] > [[$inst getMaster] getWidth]} {
      lappend grown $inst
    }
    $inst setDoNotTouch 0
    $inst swapMaster $new
    $inst setDoNotTouch $dont_touch
    puts "eco: $name now $master"
    lappend changed $inst
  }
}

# new pin orders, each a list of pin and the pin whose net it takes
set touched {}
dict for {name order} $mux_pin_orders {
  set inst [$block findInst $name]
  set nets {}
  foreach {pin from} $order {
    dict set nets $pin [[$inst findITerm $from] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  dict for {pin net} $nets {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
      dict set touched [$net getName] $net
      puts "eco: $name/$pin now on [$net getName]"
    }
  }
  $inst setDoNotTouch $dont_touch
}

# Fillers near a cell that grew make room for it, and the final stage fills
# the rows again.
set site [[lindex [$block getRows] 0] getSite]
set margin [expr {10 * [$site getWidth]}]
set rows_height [expr {2 * [$site getHeight]}]
foreach inst $grown {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {![string match FILLER* [[$other getMaster] getName]] && ![string match DECAP* [[$other getMaster] getName]]} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] > [$box xMin] - $margin && [$other_box xMin] < [$box xMax] + $margin &&
        [$other_box yMax] > [$box yMin] - $rows_height && [$other_box yMin] < [$box yMax] + $rows_height} {
      odb::dbInst_destroy $other
    }
  }
}

# Only the changed cells move while they are legalised.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net of a changed cell is routed again.
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The last attempt routes every net again from the global routes.
if {$::env(REROUTE_ALL)} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: every net routed again"
}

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
puts "eco: [llength [unrouted_nets $block]] nets routed again"

# The router can stop on a pin of an untouched net that then has no access
# point (DRT-1231). The pin's net goes to the UNROUTE file and the session
# exits with code 3, so that the next attempt starts from the released
# database with that net unrouted too.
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

# A net left open or a marker left by the router fails the ECO, since
# sign-off's deck samples only part of the die.
set open [unrouted_nets $block]
if {[llength $open]} {
  error "eco: [llength $open] nets without wires after routing, first [[lindex $open 0] getName]"
}
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {![llength $counts]} {
  error "eco: the router's log gives no count of violations"
}
if {[lindex $counts end]} {
  error "eco: the router left [lindex $counts end] markers"
}

# what moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} {
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict get $places $name] ne $place} {
      puts "eco: cell $name from [dict get $places $name] to $place"
    }
  }
}

global_connect
check_placement -verbose
write_db $::env(OUTPUT)
