# CI checks of one mode on the global placement: constraints, SRAMs, supplies
source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT)
set block [ord::get_db_block]
set mode $::env(SIGNOFF_MODE)
set failures {}

# Every query of the SDC must match, so its warnings are collected while it is read.
set sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_reported $id $message
}
read_constraints
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
foreach warning $sdc_warnings {
  lappend failures "sdc: $warning"
}

# unconstrained endpoints, unclocked registers, loops
# Before the tree the core registers also see the closed source, whose gate
# the timer does not evaluate, so clocks per register are left out here.
estimate_parasitics -placement
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  lappend failures "check_setup reports unconstrained or unclocked endpoints, loops or bad generated clocks"
}

# SRAM placement
set core [$block getCoreArea]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] < [$keepout xMax] && [$box yMin] < [$keepout yMax]} {
    lappend failures "macro $name overlaps the keep-out"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# supplies
# Cells are not yet on their rows, so the grid is checked for itself and
# every supply pin for its net.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

foreach failure $failures {
  puts "ci_checks: $mode: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "ci_checks: $mode: constraints, SRAM placement and supplies pass"
