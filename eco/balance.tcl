# Mode A duty-cycle offset at the clock mux output for choices of the mux path's cells, one corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [list $corner [dict get {slow SS typical TT fast FF} $corner]]
source [file join [file dirname [info script]] .. flow corners.tcl]
read_db $::env(INPUT)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func_a
read_constraints

# The netlist simulation takes late delays without derate.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set block [ord::get_db_block]
set mux_out [get_pins u_clock_mux/u_scan_mux_core/Y]
set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins u_clock_mux/u_gate_a/u_icg/CLK]] \
  -filter "direction == output"]]

# The flow marks the mux cells and port buffers dont_touch.
foreach inst [list [sta::sta_to_db_inst $port_buffer] {*}[lmap name {u_gate_a/u_icg u_gate_b/u_icg u_join u_scan_mux_core} \
    {$block findInst u_clock_mux/$name}]] {
  $inst setDoNotTouch 0
}

# The rising source edge rises at the mux output and the falling edge falls
# there, half a period later. The offset is what the high phase differs from
# the half period.
proc high_offset {} {
  # A cell swap leaves the arrivals that a property reads stale.
  sta::arrivals_invalid
  set rise [get_property $::mux_out arrival_max_rise]
  set fall [get_property $::mux_out arrival_max_fall]
  return [expr {$fall - 500.0 - $rise}]
}

# Pin orders: the NOR's gated_a on A or B, and the OAI22's source on A1, A2,
# B1 or B2, with the scan side in the other pair. The order is set before the
# parasitics are read, from a SPEF whose pin names follow it, since a
# connection changed later drops the net's parasitics.
set nor_orders {
  A {A u_clock_mux/gated_a B u_clock_mux/gated_b}
  B {A u_clock_mux/gated_b B u_clock_mux/gated_a}
}
set oai_orders {
  A1 {A1 source A2 scan_mode B1 scan_clock B2 function_mode}
  A2 {A1 scan_mode A2 source B1 scan_clock B2 function_mode}
  B1 {A1 scan_clock A2 function_mode B1 source B2 scan_mode}
  B2 {A1 scan_clock A2 function_mode B1 scan_mode B2 source}
}
set nor [$block findInst u_clock_mux/u_join]
set oai [$block findInst u_clock_mux/u_scan_mux_core]
# the nets of each role, by the database's own order of the OAI22's pins
set database_order [expr {[info exists ::env(DATABASE_OAI_ORDER)] ? $::env(DATABASE_OAI_ORDER) : "A1"}]
set nets [dict create]
foreach {pin role} [dict get $oai_orders $database_order] {
  dict set nets $role [[$oai findITerm $pin] getNet]
}
foreach name {u_clock_mux/gated_a u_clock_mux/gated_b} {
  dict set nets $name [$block findNet $name]
}

proc connect {inst order} {
  foreach {pin net} $order {
    [$inst findITerm $pin] disconnect
  }
  foreach {pin net} $order {
    [$inst findITerm $pin] connect [dict get $::nets $net]
  }
}
connect $nor [dict get $nor_orders $::env(NOR_ORDER)]
connect $oai [dict get $oai_orders $::env(OAI_ORDER)]
read_spef $::env(SPEF)

proc set_master {inst master} {
  if {[get_property $inst ref_name] ne $master} {
    replace_cell $inst $master
  }
}

# Each line of CHOICES: port buffer, clock gate, NOR and OAI22, then any
# instance=master.
set orders "$::env(NOR_ORDER) $::env(OAI_ORDER)"
set choices [open $::env(CHOICES)]
foreach line [split [string trim [read $choices]] \n] {
  lassign $line buffer gate nor_master oai_master
  # further fields: other instances with the master they take
  foreach pair [lrange $line 4 end] {
    lassign [split $pair =] name master
    set_master [get_cells $name] $master
  }
  set_master $port_buffer $buffer
  set_master [get_cells u_clock_mux/u_gate_a/u_icg] $gate
  set_master [get_cells u_clock_mux/u_gate_b/u_icg] $gate
  set_master [get_cells u_clock_mux/u_join] $nor_master
  set_master [get_cells u_clock_mux/u_scan_mux_core] $oai_master
  puts [format "balance: %s %s %s %+.3f" $corner $orders $line [high_offset]]
}
close $choices
