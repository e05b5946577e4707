# Rise and fall delay of every stage from a source clock pin to the mux output, one mode and corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [list $corner [dict get {slow SS typical TT fast FF} $corner]]
source [file join [file dirname [info script]] .. flow corners.tcl]
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints
read_spef $::env(SPEF)
set mode "$::env(SIGNOFF_MODE) $corner"

# The netlist simulation takes the late delays without derate, so the report
# does too.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
sta::worst_slack_cmd max

set source [dict get {func_a clk_a func_b clk_b} $::env(SIGNOFF_MODE)]
set half [expr {[get_property [get_clocks $source] period] / 2.0}]
set mux_out [get_pins u_clock_mux/u_scan_mux_core/Y]

# Late arrival and transition of one edge of the source clock at a pin. Ahead
# of the mux output the clock is the source, and at the output core_clk.
proc edge_arrival {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set mark [dict get {rise {\^} fall v} $edge]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\S+ ($::source|core_clk) $mark \\(clock" [$path tag]]} {
        set found [list [sta::time_sta_ui [$path arrival]] $transition]
      }
    }
    $paths finish
  }
  if {![info exists found]} {
    return ""
  }
  return $found
}

# the path, walked back from the mux output along the input that the source reaches
set path {}
set pin $mux_out
while {1} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![llength $driver]} {
    break
  }
  set path [linsert $path 0 $driver]
  set pin ""
  foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
    if {[edge_arrival $input rise] ne ""} {
      set pin $input
    }
  }
  if {$pin eq ""} {
    puts "report_mux_path: $mode: FAIL the clock path ends at [get_full_name $driver]"
    exit 1
  }
  set path [linsert $path 0 $pin]
}
set path [linsert $path 0 [sta::find_pin $source]]
foreach load [get_pins -of_objects [get_nets -of_objects $mux_out] -filter "direction == input"] {
  lappend path $load
}

# One row a pin. A cell row gives the delay from its input and a wire row the
# delay from the driver, each for the source's rising and falling edge; the
# last column is what the stage adds to the high phase (falling-edge delay
# less rising-edge delay).
puts [format "report_mux_path: %s: %-44s %-22s %5s %8s %8s %8s %8s %8s %6s" $mode pin cell edges \
  rise_ps fall_ps high_ps slew_r slew_f load_ff]
set previous ""
set at_loads 0
foreach pin $path {
  set name [get_full_name $pin]
  lassign [edge_arrival $pin rise] rise rise_transition
  lassign [edge_arrival $pin fall] fall fall_transition
  if {$rise eq "" || $fall eq ""} {
    puts "report_mux_path: $mode: FAIL no arrival of both edges at $name"
    exit 1
  }
  set fall [expr {$fall - $half}]
  set cell [expr {$name eq $source ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
  set edges "[dict get {rise ^ fall v} $rise_transition]/[dict get {rise ^ fall v} $fall_transition]"
  set slew_rise [get_property $pin slew_max_$rise_transition]
  set slew_fall [get_property $pin slew_max_$fall_transition]
  set load ""
  if {$name ne $source && [get_property $pin direction] eq "output"} {
    tee -quiet -variable net_report [list report_net -digits 3 [get_full_name [get_nets -of_objects $pin]]]
    regexp {Total capacitance: *([\d.]+-[\d.]+)} $net_report -> load
    if {$load eq ""} {
      puts "report_mux_path: $mode: FAIL no load capacitance of $name"
      exit 1
    }
  }
  if {$previous eq ""} {
    set delay_rise $rise
    set delay_fall $fall
  } else {
    set delay_rise [expr {$rise - [lindex $previous 0]}]
    set delay_fall [expr {$fall - [lindex $previous 1]}]
  }
  set high [expr {$delay_fall - $delay_rise}]
  puts [format "report_mux_path: %s: %-44s %-22s %5s %8.2f %8.2f %+8.2f %8.2f %8.2f %s" $mode $name $cell $edges \
    $delay_rise $delay_fall $high $slew_rise $slew_fall $load]
  # every load of the mux output counts from the output
  if {!$at_loads} {
    set previous [list $rise $fall]
  }
  if {$name eq [get_full_name $mux_out]} {
    set at_loads 1
  }
}
lassign [edge_arrival $mux_out rise] mux_rise
lassign [edge_arrival $mux_out fall] mux_fall
set mux_fall [expr {$mux_fall - $half}]
puts [format "report_mux_path: %s: mux output: rising edge %.2f ps, falling edge %.2f ps, high phase %.2f ps, low phase %.2f ps" \
  $mode $mux_rise $mux_fall [expr {$half + $mux_fall - $mux_rise}] [expr {$half - $mux_fall + $mux_rise}]]
