# Hold a placed database to the floorplan and scan targets of the flow
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl
source $root/flow/scan_rules.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc microns {value} { expr {double($value) / $::dbu} }
proc area {box} { expr {[microns [$box dx]] * [microns [$box dy]]} }
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set keepout [[lindex [$block getBlockages] 0] getBBox]

# outline and keep-out
set width [microns [$die dx]]
set height [microns [$die dy]]
puts [format "check_floorplan: die %.3f x %.3f um, aspect %.3f" $width $height [expr {$width / $height}]]
if {abs($width / $height - $aspect) > 0.01} {
  fail "outline aspect [expr {$width / $height}], not $aspect"
}
if {[$keepout xMin] != [$die xMin] || [$keepout yMin] != [$die yMin]} {
  fail "keep-out is not at the south-west corner"
}
if {abs([microns [$keepout xMax]] - $keepout_width_share * $width) > 0.5 ||
    abs([microns [$keepout yMax]] - $keepout_height_share * $height) > 0.5} {
  fail "keep-out [microns [$keepout xMax]] x [microns [$keepout yMax]] um is not a quarter of the width and a third of the height"
}

# utilization of the core less the keep-out, and of the whole core; taps,
# fillers and decaps are not counted
proc utilization {block} {
  set cells 0.0
  set macros 0.0
  set slvt 0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      set cells [expr {$cells + $size}]
      incr count
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  return [list $cells $macros $count $slvt]
}
lassign [utilization $block] cells macros count slvt
set core_area [area $core]
set keepout_core_area [expr {[microns [expr {[$keepout xMax] - [$core xMin]}]] * [microns [expr {[$keepout yMax] - [$core yMin]}]]}]
set free_area [expr {$core_area - $keepout_core_area}]
set used [expr {100 * ($cells + $macros) / $free_area}]
puts [format "check_floorplan: placed cells %.1f um2, SRAMs %.1f um2: %.1f%% of the core less the keep-out, %.1f%% of the core" \
  $cells $macros $used [expr {100 * ($cells + $macros) / $core_area}]]
if {[info exists ::env(FLOORPLAN_DB)]} {
  # The target holds at the floorplan, after scan replacement and before placement.
  set start [odb::dbDatabase_create]
  odb::read_db $start $::env(FLOORPLAN_DB)
  lassign [utilization [[$start getChip] getBlock]] start_cells start_macros
  set start_used [expr {100 * ($start_cells + $start_macros) / $free_area}]
  puts [format "check_floorplan: floorplan cells %.1f um2: %.1f%% of the core less the keep-out, %.1f%% of the core" \
    $start_cells $start_used [expr {100 * ($start_cells + $start_macros) / $core_area}]]
  if {abs($start_used - 100 * $utilization) > 1.0} {
    fail [format "floorplan utilization %.1f%%, target %.0f%%" $start_used [expr {100 * $utilization}]]
  }
}
set slvt_share [expr {100.0 * $slvt / $count}]
puts [format "check_floorplan: SLVT %d of %d cells, %.1f%%" $slvt $count $slvt_share]
if {$slvt_share > 32.0} {
  fail [format "SLVT share %.1f%% is over 32%%" $slvt_share]
}

# keep-out: no instance, no grid, signal wires only on M6 and M7
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout]} {
    fail "instance [$inst getName] lies in the keep-out"
  }
}
set decoder [odb::dbWireDecoder]
set path_starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $keepout]} {
        fail "supply net [$net getName] has a wire in the keep-out"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  # Each wire segment runs between two points of a path on one layer.
  $decoder begin $wire
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      if {$op in $path_starts} {
        set previous {}
      }
      continue
    }
    set layer [[$decoder getLayer] getName]
    set point [lrange [$decoder getPoint] 0 1]
    if {$layer ni $signal_layers} {
      fail "net [$net getName] is routed on $layer"
      break
    }
    if {[llength $previous] == 2 && $layer ni $keepout_signal_layers} {
      lassign $previous x1 y1
      lassign $point x2 y2
      if {min($x1, $x2) < [$keepout xMax] && [$keepout xMin] < max($x1, $x2) &&
          min($y1, $y2) < [$keepout yMax] && [$keepout yMin] < max($y1, $y2)} {
        fail "net [$net getName] crosses the keep-out on $layer"
        break
      }
    }
    set previous $point
  }
}
set blocked {}
foreach obstruction [$block getObstructions] {
  if {[overlaps [$obstruction getBBox] $keepout]} {
    lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] ne "ROUTING" || ![regexp {^M[0-9]$} $name]} continue
  if {($name in $keepout_signal_layers) == ($name in $blocked)} {
    fail "keep-out routing blockage on $name is [expr {$name in $blocked ? {present} : {missing}}]"
  }
}

# abstract over the keep-out, given LEF=...
# Inside the keep-out the abstract may hold obstructions and pins on M6 and M7
# only. Its obstructions there must cover every shape of the database on that
# layer and stay within the layer's minimum spacing of them. The floorplan's
# routing obstructions over the keep-out are not shapes of the block.
proc keepout_part {rect} {
  global keepout
  lassign $rect x0 y0 x1 y1
  set x0 [expr {max($x0, [$keepout xMin])}]
  set y0 [expr {max($y0, [$keepout yMin])}]
  set x1 [expr {min($x1, [$keepout xMax])}]
  set y1 [expr {min($y1, [$keepout yMax])}]
  expr {$x0 < $x1 && $y0 < $y1 ? [list $x0 $y0 $x1 $y1] : {}}
}
proc box_rect {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
# area of the rectangles that the covers leave, and the first piece left
proc uncovered {rects covers} {
  foreach cover $covers {
    lassign $cover cx0 cy0 cx1 cy1
    set left {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
        lappend left $rect
        continue
      }
      set low [expr {max($y0, $cy0)}]
      set high [expr {min($y1, $cy1)}]
      if {$cy1 < $y1} { lappend left [list $x0 $cy1 $x1 $y1] }
      if {$cy0 > $y0} { lappend left [list $x0 $y0 $x1 $cy0] }
      if {$cx0 > $x0} { lappend left [list $x0 $low $cx0 $high] }
      if {$cx1 < $x1} { lappend left [list $cx1 $low $x1 $high] }
    }
    set rects $left
    if {![llength $rects]} break
  }
  set total 0.0
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set total [expr {$total + [microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
  }
  list $total [lindex $rects 0]
}
proc add_shape {layer rect} {
  global near keepout_signal_layers
  if {[$layer getName] ni $keepout_signal_layers} return
  set spacing [$layer getSpacing]
  lassign $rect x0 y0 x1 y1
  set grown [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
  if {[llength [keepout_part $grown]]} {
    dict lappend near [$layer getName] [list $rect $grown]
  }
}
proc add_via {via x y} {
  foreach box [$via getBoxes] {
    add_shape [$box getTechLayer] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
}

set abstract NULL
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
  set abstract_lef $::env(LEF)
  if {![file isfile $abstract_lef]} {
    fail "abstract $abstract_lef is missing"
  } elseif {[catch {read_lef -library $abstract_lef} message]} {
    fail "abstract $abstract_lef cannot be read: $message"
  } elseif {[set abstract [[ord::get_db] findMaster [$block getName]]] eq "NULL"} {
    fail "abstract $abstract_lef holds no macro [$block getName]"
  }
}
if {$abstract ne "NULL"} {
  # database shapes of M6 and M7 within spacing of the keep-out
  set near {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          add_shape [$box getTechLayer] [box_rect $box]
        } else {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          add_via $via {*}[$box getViaXY]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {![$shape isVia]} {
          add_shape [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          add_via $via {*}[$shape getViaXY]
        }
      }
    }
  }

  # obstructions and pins by layer
  set inside {}
  foreach box [$abstract getObstructions] {
    set part [keepout_part [box_rect $box]]
    if {[llength $part]} {
      dict lappend inside [[$box getTechLayer] getName] $part
    }
  }
  dict for {layer parts} $inside {
    if {$layer ni $keepout_signal_layers} {
      fail "abstract obstructs the keep-out on $layer"
    }
  }
  foreach mterm [$abstract getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {[llength [keepout_part [box_rect $box]]] && $layer ni $keepout_signal_layers} {
          fail "abstract pin [$mterm getName] lies in the keep-out on $layer"
        }
      }
    }
  }
  set counts {}
  foreach layer [lsort [dict keys $inside]] {
    lappend counts "$layer [llength [dict get $inside $layer]]"
  }
  puts "check_floorplan: abstract [file tail $abstract_lef], obstructions over the keep-out: [expr {[llength $counts] ? [join $counts {, }] : {none}}]"

  # M6 and M7 against the database
  foreach layer $keepout_signal_layers {
    set shapes {}
    set grown {}
    if {[dict exists $near $layer]} {
      foreach pair [dict get $near $layer] {
        lassign $pair shape bloated
        if {[llength [set part [keepout_part $shape]]]} {
          lappend shapes $part
        }
        lappend grown $bloated
      }
    }
    set obstructed [expr {[dict exists $inside $layer] ? [dict get $inside $layer] : {}}]
    lassign [uncovered $obstructed $grown] excess first
    if {$excess > 0} {
      fail [format "abstract obstructs %.3f um2 of %s in the keep-out away from the block's own shapes, first at (%.3f, %.3f) um" \
        $excess $layer [microns [lindex $first 0]] [microns [lindex $first 1]]]
    }
    lassign [uncovered $shapes $obstructed] missing first
    if {$missing > 0} {
      fail [format "abstract leaves %.3f um2 of the block's %s shapes in the keep-out unobstructed, first at (%.3f, %.3f) um" \
        $missing $layer [microns [lindex $first 0]] [microns [lindex $first 1]]]
    }
    puts [format "check_floorplan: abstract %s over the keep-out: %d obstructions, %d shapes of the database" \
      $layer [llength $obstructed] [llength $shapes]]
  }
}

# clock mux beside the keep-out: at the west edge, within 10 um above it
# The tree stage names its trunk buffers inside the mux's hierarchy.
foreach inst [$block getInsts] {
  if {![string match u_clock_mux/* [$inst getName]] || [string match *core_clock_trunk* [$inst getName]]} continue
  set box [$inst getBBox]
  if {[microns [expr {[$box xMin] - [$core xMin]}]] > 10.0 || [$box yMin] < [$keepout yMax] ||
      [microns [expr {[$box yMin] - [$keepout yMax]}]] > 10.0} {
    fail [format "clock mux cell %s at (%.1f, %.1f) um is not beside the keep-out" [$inst getName] \
      [microns [$box xMin]] [microns [$box yMin]]]
  }
}

# pins by edge, none on an edge that the keep-out touches, signals on M1 to M7
proc pin_edge {bterm} {
  global die keepout
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return [expr {[$box yMin] < [$keepout yMax] ? "keep-out" : "west"}] }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return [expr {[$box xMin] < [$keepout xMax] ? "keep-out" : "south"}] }
  return inside
}
foreach {side pins} [list west $west_pins east $east_pins north $north_pins] {
  foreach pin $pins {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      fail "port $pin is missing"
      continue
    }
    set edge [pin_edge $bterm]
    if {$edge ne $side} {
      fail "port $pin is on the $edge edge, not $side"
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni $signal_layers} {
          fail "port $pin is on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
set placed_pins [llength [concat $west_pins $east_pins $north_pins]]
if {[llength [$block getBTerms]] - 2 != $placed_pins} {
  fail "the block has [llength [$block getBTerms]] ports, the sides list $placed_pins and the two supplies"
}

# SRAM row: mirrored pairs from west to east, pins facing the shared channel
proc pin_side {inst} {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    lappend xs [lindex [$iterm getAvgXY] 1]
  }
  set middle [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  set west 0
  foreach x $xs {
    if {$x < $middle} {
      incr west
    }
  }
  return [expr {$west == [llength $xs] ? "west" : $west == 0 ? "east" : "both"}]
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pair $sram_pairs {
    foreach name $pair {
      if {[regexp "(^|/)$name/" [$inst getName]]} {
        dict set macros $name $inst
      }
    }
  }
}
set previous_east [$core xMin]
foreach pair $sram_pairs {
  lassign $pair west east
  if {![dict exists $macros $west] || ![dict exists $macros $east]} {
    fail "SRAM pair $pair is incomplete"
    continue
  }
  set west_box [[dict get $macros $west] getBBox]
  set east_box [[dict get $macros $east] getBBox]
  if {[pin_side [dict get $macros $west]] ne "east" || [pin_side [dict get $macros $east]] ne "west"} {
    fail "SRAM pair $pair does not face its pins into its channel"
  }
  if {[$west_box xMin] < $previous_east || [$east_box xMin] <= [$west_box xMax]} {
    fail "SRAM pair $pair is out of order from west to east"
  }
  foreach box [list $west_box $east_box] {
    if {[$core yMax] - [$box yMax] > 0.5 * $dbu} {
      fail "SRAM pair $pair does not sit on the north edge"
    }
  }
  puts [format "check_floorplan: %-22s channel %.3f um" $pair [microns [expr {[$east_box xMin] - [$west_box xMax]}]]]
  set previous_east [$east_box xMax]
}

# scan chains, traced from scan_in to scan_out
# Buffers and inverters that repair puts on a chain are passed through,
# however many: hold repair in shift strings several between a scan port
# and its first flop.
proc chain_fanout {net} {
  set nets [list $net]
  set flops {}
  set ports {}
  for {set level 0} {$level < 100 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend flops $cell
        } elseif {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
          lappend next [[$cell findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return [list $flops $ports]
}
proc next_on_chain {net} {
  lindex [chain_fanout $net] 0 0
}
proc reaches_port {net port} {
  expr {$port in [lindex [chain_fanout $net] 1]}
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
}
set chained {}
set lengths {}
for {set i 0} {$i <= $core_chains} {incr i} {
  set input [$block findBTerm "scan_in\[$i\]"]
  set net [$input getNet]
  set length 0
  set previous ""
  while {$net ne "NULL" && [set inst [next_on_chain $net]] ne ""} {
    if {[dict exists $chained [$inst getName]]} {
      fail "flop [$inst getName] is on two chains or on a loop"
      break
    }
    if {$previous ne "" && [string match $sync_first_stage [$previous getName]] &&
        [file dirname [$previous getName]] ne [file dirname [$inst getName]]} {
      fail "chain $i continues from synchroniser stage [$previous getName] to [$inst getName]"
    }
    dict set chained [$inst getName] $i
    incr length
    set previous $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$length == 0} {
    fail "chain $i is not stitched"
    continue
  }
  if {![reaches_port $net "scan_out\[$i\]"]} {
    fail "chain $i does not end on scan_out\[$i\]"
  }
  lappend lengths $length
  puts "check_floorplan: chain $i has $length flops"
}
if {[llength $lengths] == $core_chains + 1} {
  set core_lengths [lrange $lengths 0 end-1]
  if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > $chain_balance} {
    fail "core chains are not balanced: $core_lengths"
  }
}
foreach name $scan_flops {
  if {![dict exists $chained $name]} {
    fail "scan flop $name is on no chain"
  }
}
foreach inst [$block getInsts] {
  if {[scan_twin [[$inst getMaster] getName]] ne "" && ![is_unscanned [$inst getName]]} {
    fail "flop [$inst getName] has no scan twin"
  }
}

foreach failure $failures {
  puts "check_floorplan: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check_floorplan: PASS"
