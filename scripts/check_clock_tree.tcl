# Skew and insertion of the core tree in one rate mode and at one corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [list $corner [dict get {slow SS fast FF} $corner]]
source [file join [file dirname [info script]] .. flow corners.tcl]
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "check_clock_tree: parasitics from $::env(SPEF)"
} else {
  # as the flow estimates clock wires from the tree on
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "check_clock_tree: parasitics estimated from placement, clock wires on M5"
}
set mode "$::env(SIGNOFF_MODE) $corner"
set max_skew 80.0
set max_insertion 350.0

# Every flop and SRAM clock pin on the core clock is a sink, the clock gates aside.
set sinks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
foreach pin [all_registers -clock_pins] {
  lappend sinks $pin
}

# Late arrival of the core clock's rising edge at a pin, in ps. Skew compares
# late arrivals, so that it leaves out the derate between early and late.
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop} [$path tag]]} {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $found
}

# arrivals are computed by a timing update
sta::worst_slack_cmd max
set latest {}
set count 0
set unbuffered 0
set mux_out [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ OAI22*" *u_clock_mux/u_scan_mux_core] -filter "direction == output"]
set root_net [get_nets -of_objects $mux_out]
foreach pin $sinks {
  set times [arrivals $pin]
  if {![llength $times]} continue
  incr count
  lappend latest [list [tcl::mathfunc::max {*}$times] [get_full_name $pin]]
  if {[get_full_name [get_nets -of_objects $pin]] eq [get_full_name $root_net]} {
    incr unbuffered
  }
}
if {$count == 0} {
  puts "check_clock_tree: $mode: FAIL core_clk reaches no sink"
  exit 1
}
# rise and fall at the mux output, for the duty cycle that the tree passes on
foreach pin [list $mux_out] {
  foreach edge {rise fall} {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator $edge max]
    set found {}
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {core_clk [\^v] \(clock} [$path tag]]} {
        lappend found [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
    if {![llength $found]} {
      puts "check_clock_tree: $mode: FAIL no $edge arrival of core_clk at [get_full_name $pin]"
      exit 1
    }
    set latency($edge) [tcl::mathfunc::max {*}$found]
  }
  # The fall arrival counts from the source's falling edge, at half the period.
  set latency(fall) [expr {$latency(fall) - [get_property [get_clocks core_clk] period] / 2.0}]
  puts [format "check_clock_tree: %s: %s rise %.1f ps, fall %.1f ps" $mode [get_full_name $pin] $latency(rise) $latency(fall)]
}

lassign [lindex [lsort -real -index 0 $latest] end] insertion late_pin
lassign [lindex [lsort -real -index 0 $latest] 0] first early_pin
set skew [expr {$insertion - $first}]
puts [format "check_clock_tree: %s: %d sinks, insertion %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps" \
  $mode $count $insertion $late_pin $first $early_pin $skew]

# insertion by part, along the clock path of the latest sink
# Ahead of the mux output the arrivals are those of the source clock. Between
# the join and the scan mux the rising clock edge falls, so both transitions
# are searched for the clock's rising edge.
proc late_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock" [$path tag]]} {
        lappend found [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$found]
}
set source [dict get {func_a clk_a func_b clk_b} $::env(SIGNOFF_MODE)]
proc clock_arrival {pin} {
  foreach clock [list core_clk $::source] {
    set time [late_arrival $pin $clock]
    if {$time ne ""} {
      return $time
    }
  }
  return ""
}
# Walking back, each cell's input on the clock path is the one that the
# source clock reaches.
set path [list [get_pins $late_pin]]
set pin [get_pins $late_pin]
while {1} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![llength $driver]} {
    break
  }
  if {[llength $driver] != 1} {
    puts "check_clock_tree: $mode: FAIL no single driver on the clock path at [get_full_name $pin]"
    exit 1
  }
  set path [linsert $path 0 $driver]
  set pin ""
  foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
    if {[clock_arrival $input] ne ""} {
      set pin $input
    }
  }
  if {$pin eq ""} {
    puts "check_clock_tree: $mode: FAIL the clock path ends at [get_full_name $driver]"
    exit 1
  }
}
set path [linsert $path 0 [sta::find_pin $source]]
set previous 0.0
foreach pin $path {
  set time [clock_arrival $pin]
  set cell [expr {[get_full_name $pin] eq $source ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
  puts [format "check_clock_tree: %s: path %-40s %-24s %7.1f ps  +%6.1f" $mode [get_full_name $pin] $cell $time [expr {$time - $previous}]]
  set previous $time
}

set failures {}
if {$unbuffered} {
  lappend failures "$unbuffered sinks hang on the mux output: no tree is built"
}
if {$insertion > $max_insertion} {
  lappend failures [format "insertion %.1f ps is over %.0f ps" $insertion $max_insertion]
}
if {$skew > $max_skew} {
  lappend failures [format "skew %.1f ps is over %.0f ps" $skew $max_skew]
}
foreach failure $failures {
  puts "check_clock_tree: $mode: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check_clock_tree: $mode: PASS"
