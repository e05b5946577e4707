# Stitch the scan flops into eight chains by placed location
source [file join [file dirname [info script]] load.tcl]
source $root/flow/scan_rules.tcl
source $root/flow/settings.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The scan mux in the clock mux that a flop's clock comes from, through
# buffers, inverters and clock gates.
proc clock_mux_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(AO22|OAI22)} $master] && [string match *u_clock_mux/* [$cell getName]]} {
      return $cell
    }
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A synchroniser's second stage: the flop of the same instance that its
# first stage feeds, through at most two gates (the synchronous reset).
proc next_stage {inst} {
  set prefix [file dirname [$inst getName]]
  set nets [list [[$inst findITerm QN] getNet]]
  foreach level {0 1 2} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        if {[string match SDFH* [[$cell getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D" && [file dirname [$cell getName]] eq $prefix} {
            return $cell
          }
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# domains
set core_mux ""
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set mux [clock_mux_of $inst]
  if {$mux eq ""} {
    error "scan_stitch: no clock mux found behind [$inst getName]"
  }
  dict lappend domains [$mux getName] $inst
}
# The core's scan mux is the one that the glitch-free mux's join feeds.
dict for {mux flops} $domains {
  foreach iterm [[$block findInst $mux] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "" && [string match *u_clock_mux/u_join [[$driver getInst] getName]]} {
      set core_mux $mux
    }
  }
}
if {[dict size $domains] != 2 || $core_mux eq ""} {
  error "scan_stitch: expected the core and the AHB scan mux, found [dict keys $domains]"
}
set core_flops [dict get $domains $core_mux]
set ahb_flops [lindex [dict values [dict remove $domains $core_mux]] 0]

# A synchroniser's first stage is always followed by its own second stage, so
# that it feeds no other flop in shift.
set followers {}
foreach inst [concat $core_flops $ahb_flops] {
  if {[string match $sync_first_stage [$inst getName]]} {
    set second [next_stage $inst]
    if {$second eq ""} {
      error "scan_stitch: no second stage behind [$inst getName]"
    }
    dict set followers [$inst getName] $second
  }
}
set followed [lmap second [dict values $followers] {$second getName}]

# A chain is built from units: a flop, or a synchroniser's two stages in order.
set units {}
foreach domain [list $core_flops $ahb_flops] {
  set domain_units {}
  foreach inst $domain {
    set name [$inst getName]
    if {$name in $followed} continue
    if {[dict exists $followers $name]} {
      lappend domain_units [list $inst [dict get $followers $name]]
    } else {
      lappend domain_units [list $inst]
    }
  }
  lappend units $domain_units
}
lassign $units core_units ahb_units

# Order units in a band west to east, up and down columns 5 um wide.
proc serpentine {units} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set column [expr {$x / 5000}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $unit]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[lindex $item 2]
  }
  return $order
}

# Seven core chains in bands of equal flop count from south to north, then
# the AHB chain.
set by_height [lmap item [lsort -integer -index 0 [lmap unit $core_units {
  list [lindex [[lindex $unit 0] getLocation] 1] $unit
}]] {lindex $item 1}]
set chains {}
set band {}
set filled 0
set total [llength $core_flops]
foreach unit $by_height {
  lappend band $unit
  incr filled [llength $unit]
  if {$filled >= round(double([llength $chains] + 1) * $total / $core_chains)} {
    lappend chains [serpentine $band]
    set band {}
  }
}
if {[llength $band]} {
  lappend chains [serpentine $band]
}
lappend chains [serpentine $ahb_units]
if {[llength $chains] != $core_chains + 1} {
  error "scan_stitch: built [llength $chains] chains"
}

# stitch
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(CHAIN_REPORT) w]
for {set i 0} {$i < [llength $chains]} {incr i} {
  set chain [lindex $chains $i]
  set input [$block findBTerm "scan_in\[$i\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$i\]"]
    $input connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
    puts $report "$i [$inst getName]"
  }

  # The chain's last flop drives its port through a buffer placed beside it.
  set output [$block findBTerm "scan_out\[$i\]"]
  set tie_net [$output getNet]
  $output disconnect
  set port_net [odb::dbNet_create $block "scan_chain_out_$i"]
  $output connect $port_net
  set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$i"]
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $port_net
  lassign [[lindex $chain end] getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  puts "scan_stitch: chain $i has [llength $chain] flops"
}
close $report
global_connect

write_db $::env(OUTPUT)
