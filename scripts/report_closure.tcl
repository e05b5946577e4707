# Where one mode closed at one corner: the worst setup and hold slack of each
# path class on the final database with its extracted parasitics.
# A report for the closure note, not a check: sign-off judges the slack.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [list $corner [dict get {slow SS fast FF} $corner]]
source [file join [file dirname [info script]] .. flow corners.tcl]
read_db $::env(INPUT)
# The port budgets count from the mean clock arrival at the port registers,
# which the constraints compute as they are read, so the wires come first.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints
set mode $::env(SIGNOFF_MODE)
set label "$mode [dict get {slow SS fast FF} $corner]"

if {$mode eq "shift"} {
  set core_clock scan_clk
  set ahb_clock scan_clk
} else {
  set core_clock core_clk
  set ahb_clock hclk
}
set core_registers [all_registers -clock $core_clock]
set ahb_registers [all_registers -clock $ahb_clock]
# the mux's interlock and the reset synchronisers run on the source clocks
set source_registers [all_registers -clock [get_clocks {clk_a clk_b}]]

# class name, -from objects, -to objects; an empty list means any
set classes [list \
  [list "converter inputs" [get_ports {adc_valid adc_data[*]}] {}] \
  [list "output to the DDC" {} [get_ports {dout_valid dout_data[*]}]] \
  [list "AHB inputs" [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}] {}] \
  [list "AHB outputs" {} [get_ports {hreadyout hresp hrdata[*] irq}]] \
  [list "core reset" [get_ports core_rst_n] {}] \
  [list "from the source clocks" $source_registers {}] \
  [list "to the source clocks" {} $source_registers] \
]
if {$mode eq "shift"} {
  lappend classes [list "scan inputs" [get_ports {scan_in[*] scan_en}] {}]
  lappend classes [list "scan outputs" {} [get_ports {scan_out[*]}]]
  lappend classes [list "registers on scan_clk" $core_registers $core_registers]
} else {
  lappend classes [list "core registers" $core_registers $core_registers]
  lappend classes [list "AHB registers" $ahb_registers $ahb_registers]
  lappend classes [list "core to AHB" $core_registers $ahb_registers]
  lappend classes [list "AHB to core" $ahb_registers $core_registers]
}

proc worst {delay from to} {
  set arguments [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $from]} { lappend arguments -from $from }
  if {[llength $to]} { lappend arguments -to $to }
  set ends [find_timing_paths {*}$arguments]
  if {![llength $ends]} {
    return [list "" "" ""]
  }
  set end [lindex $ends 0]
  set path [$end path]
  set start [get_full_name [[$path start_path] pin]]
  return [list [expr {[sta::time_sta_ui [$end slack]]}] $start [get_full_name [$end pin]]]
}

set failed 0
foreach class $classes {
  lassign $class name from to
  foreach delay {max min} check {setup hold} {
    lassign [worst $delay $from $to] slack start end
    if {$slack eq ""} {
      puts [format "closure: %s %-22s %-5s no path timed" $label $name $check]
      continue
    }
    puts [format "closure: %s %-22s %-5s %+8.1f ps  %s -> %s" $label $name $check $slack $start $end]
  }
}
puts [format "closure: %s whole design         setup %+8.1f ps, hold %+8.1f ps" $label \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
