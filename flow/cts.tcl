# Core clock trunk and tree, AHB clock tree, then setup and hold repair
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT)
read_constraints
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires go on M5 and above, whose resistance is well below the
# platform's clock estimate.
set_wire_rc -clock -layer M5

set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# The tree builder skips a net that one of its own buffers drives, so the
# trunk takes a size that the tree does not use.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_step 150.0

set mux_cells [get_cells -hierarchical *u_clock_mux/*]
set core_driver [[$block findInst u_clock_mux/u_scan_mux_core] findITerm Y]
set ahb_driver [[$block findInst u_clock_mux/u_scan_mux_ahb] findITerm Y]
set core_net [$core_driver getNet]
set ahb_net [$ahb_driver getNet]

# scan enable
# Case analysis holds scan_en in every mode, so repair left its net of some
# 5,700 loads to the one port buffer. The case is lifted while repair buffers
# that net, and comes back when the constraints are read after the tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own and clock them
# well before the flops. They leave the net now and join a leaf of the
# register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $core_net} {
    error "cts: [$inst getName] is not on the core clock"
  }
  $pin disconnect
  lappend sram_clocks $pin
}

# trunk
# From the mux beside the keep-out to the middle of the core's flops: a large
# SLVT buffer right at the mux, so that the mux drives no long wire, then one
# every trunk step on a straight line, the last at the middle.
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach pin [$core_net getITerms] {
  if {$pin eq $core_driver} continue
  lassign [$pin getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr sinks
}
set centre_x [expr {$sum_x / $sinks / $dbu}]
set centre_y [expr {$sum_y / $sinks / $dbu}]
lassign [$core_driver getAvgXY] found mux_x mux_y
set mux_x [expr {$mux_x / $dbu}]
set mux_y [expr {$mux_y / $dbu}]
set length [expr {hypot($centre_x - $mux_x, $centre_y - $mux_y)}]
set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
puts [format "cts: trunk from (%.1f, %.1f) to the centre of %d sinks at (%.1f, %.1f), %.1f um in %d buffers" \
  $mux_x $mux_y $sinks $centre_x $centre_y $length [expr {$steps + 1}]]

unset_dont_touch $mux_cells
set net_name [$core_net getName]
set trunk {}
for {set i 0} {$i <= $steps} {incr i} {
  set x [expr {$mux_x + ($centre_x - $mux_x) * $i / $steps}]
  set y [expr {$mux_y + ($centre_y - $mux_y) * $i / $steps}]
  set buffer [insert_buffer -net [get_nets $net_name] -buffer_cell $trunk_buffer -location [list $x $y] \
    -buffer_name core_clock_trunk_$i -net_name core_clock_trunk_$i]
  set inst [$block findInst [get_full_name $buffer]]
  lappend trunk $inst
  set net_name [[[$inst findITerm Y] getNet] getName]
}
set_dont_touch $mux_cells
set tap_net $net_name

# The trunk's wires take three times the width and double spacing. At the
# default width the 111 um from the mux to the centre had 1.4 kohm and 19 fF:
# 27 ps of wire delay, and an 80 ps slew at the centre buffer, which made that
# buffer 7 ps slower and its fall 6 ps slower than its rise (record of the
# clock tree's stages, second sign-off run). Less resistance shortens both.
# Double width would break the deck's W.3 rules on M4 to M7, which bar even
# multiples of the minimum width.
create_ndr -name trunk_wide -width {M1:M3 *1 M4:M7 *3} -spacing {M1:M3 *1 M4:M7 *2}
foreach inst [lrange $trunk 0 end-1] {
  set net [[$inst findITerm Y] getNet]
  assign_ndr -ndr trunk_wide -net [$net getName]
  puts "cts: [$net getName] routed at three times the width and double spacing"
}
detailed_placement
foreach inst $trunk {
  $inst setPlacementStatus FIRM
}

# trees below the tap and the AHB clock
clock_tree_synthesis -clk_nets [list $tap_net [$ahb_net getName]] \
  -root_buf BUFx12f_ASAP7_75t_SL -buf_list $clock_buffers -sink_clustering_enable

# AHB tree beside the SRAMs
# Most AHB flops lie in the channel between two SRAMs. The tree builder puts
# buffers at H-tree points on the SRAMs, and legalisation pushed them below
# the SRAM row, up to 56 um from their flops and 93 ps of clock slew at TT.
# Every buffer below the root moves to the middle of its loads, the leaves
# first, and the root stays by the mux.
set ahb_tree {}
set frontier [list $ahb_net]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [string match clkbuf_* [$inst getName]]} {
        lappend ahb_tree $inst
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set frontier $next
}
foreach inst [lreverse [lrange $ahb_tree 1 end]] {
  set output [$inst findITerm Y]
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach pin [[$output getNet] getITerms] {
    if {$pin eq $output} continue
    lassign [$pin getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  $inst setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
}
puts "cts: [expr {[llength $ahb_tree] - 1}] buffers of the AHB tree moved to their loads"

# SRAMs on the register tree
# Each SRAM gets a buffer of its own, fed from the net that feeds the nearest
# leaf buffer, so that its clock arrives with the flops' clocks.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {![string match *core_clk [[$output getNet] getName]]} continue
  foreach pin [[$output getNet] getITerms] {
    if {[[[$pin getInst] getMaster] isSequential]} {
      lassign [$output getAvgXY] found x y
      lappend leaves [list [[$inst findITerm A] getNet] $x $y]
      break
    }
  }
}
if {![llength $leaves]} {
  error "cts: no leaf of the register tree found"
}
set sram_count 0
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set name [[$pin getInst] getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clkbuf_sram_[incr sram_count]]
  set net [odb::dbNet_create $block clknet_sram_$sram_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked from %s, %.1f um away" $name [$best getName] [expr {$best_distance / $dbu}]]
}
detailed_placement

# Port budgets count from the built tree, and the core clock exists only now.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew

# repair
# The interlock synchronisers of the mux lie off the clock path, and in each
# rate mode the open source's synchroniser feeds the core on the same clock,
# which needs hold buffers.
unset_dont_touch [get_cells -hierarchical *u_clock_mux/u_sync_*]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

global_connect

write_db $::env(OUTPUT)
