# Outline, keep-out, SRAM row and pins of tsc
source [file join [file dirname [info script]] load.tcl]
source $root/flow/scan_rules.tcl
source $root/flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_verilog $::env(SYNTH_NETLIST)
link_design tsc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# unloaded logic
# Hierarchical synthesis keeps the gates and buffers of module outputs that
# the parent never reads. Every combinational cell whose outputs drive
# nothing is removed, until none is left.
proc unloaded {inst} {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return 0
    }
  }
  return 1
}
set removed 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[unloaded $inst]} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    odb::dbInst_destroy $inst
  }
  incr removed [llength $dead]
}
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "floorplan: $removed unloaded cells removed"

# constant module outputs
# Synthesis passes each constant bit that leaves a module through a buffer,
# and one tie cell drove up to 192 such buffers across the die. Each buffer
# left becomes a tie cell of the same name that drives the buffer's own net.
set tied_buffers {}
set ties {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set driver [[$inst findITerm A] getNet]
  if {$driver eq "NULL" || [$driver getFirstOutput] eq "NULL"} continue
  set tie [[$driver getFirstOutput] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    lappend tied_buffers [list $inst $tie]
    dict set ties [$tie getName] $tie
  }
}
foreach pair $tied_buffers {
  lassign $pair inst tie
  set name [$inst getName]
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  set copy [odb::dbInst_create $block [$tie getMaster] $name]
  foreach pin [$copy getITerms] {
    if {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
}
foreach tie [dict values $ties] {
  foreach pin [$tie getITerms] {
    if {[$pin isOutputSignal] && [llength [[$pin getNet] getITerms]] == 1} {
      set net [$pin getNet]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      break
    }
  }
}
puts "floorplan: [llength $tied_buffers] buffers of constants replaced by tie cells"

# Synthesis maps much of the logic to SLVT. It starts on LVT here, so that
# repair moves to SLVT only the cells that need it. The clock mux keeps its
# SLVT cells.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_SL $master] || [string match *u_clock_mux/* [$inst getName]]} continue
  $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} $master _L]]
}

# area after scan replacement
set cell_area 0.0
set macro_area 0.0
set swapped {}
foreach inst [scan_candidates $block] {
  dict set swapped [$inst getName] [scan_twin [[$inst getMaster] getName]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $swapped [$inst getName]]} {
    set master [[ord::get_db] findMaster [dict get $swapped [$inst getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The die is 1.6 times as wide as tall, and the cells and SRAMs after scan
# replacement fill 53% of the core less the keep-out, which takes a quarter
# of the width and a third of the height at the south-west corner.
set margin 2.16
set row_height 0.27
set site_width 0.054
set height 20.0
while 1 {
  set width [expr {$aspect * $height}]
  set core [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
  set keepout_core [expr {($width * $keepout_width_share - $margin) * ($height * $keepout_height_share - $margin)}]
  if {($cell_area + $macro_area) / ($core - $keepout_core) <= $utilization} break
  set height [expr {$height + 0.01}]
}
set core_height [expr {ceil(($height - 2 * $margin) / (2 * $row_height)) * 2 * $row_height}]
set height [expr {$core_height + 2 * $margin}]
set core_width [expr {ceil(($aspect * $height - 2 * $margin) / (4 * $site_width)) * 4 * $site_width}]
set width [expr {$core_width + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# keep-out for the sample-clock PLL
set keepout_x [expr {$margin + ceil(($width * $keepout_width_share - $margin) / $site_width) * $site_width}]
set keepout_y [expr {$margin + ceil(($height * $keepout_height_share - $margin) / $row_height) * $row_height}]
odb::dbBlockage_create $block 0 0 [dbu $keepout_x] [dbu $keepout_y]
# Signal wires may cross the keep-out on M6 and M7 only.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || ![regexp {^M[0-9]$} [$layer getName]] || [$layer getName] in $keepout_signal_layers} continue
  odb::dbObstruction_create $block $layer 0 0 [dbu $keepout_x] [dbu $keepout_y]
}
# Rows stop 2 um short of the keep-out, as they do at the SRAMs, so that the
# rails along its edge still meet the M5 straps.
set row_halo 2.16
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [dbu [expr {$keepout_y + $row_halo}]]} continue
  set site [$row getSite]
  set start [dbu [expr {$keepout_x + $row_halo}]]
  set sites [expr {([$box xMax] - $start) / [$site getWidth]}]
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites [$site getWidth]
}

# SRAM row along the north edge
# Four mirrored pairs face their pins into a shared channel. From west to
# east: the two complex averager SRAMs, the power SRAM with the twiddle table,
# the FFT banks and the capture pair.

set pair_gap 2.16
set end_margin 4.32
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
if {[dict size $macros] != 8} {
  error "floorplan: found SRAMs [dict keys $macros], expected eight"
}
set macro_widths 0.0
foreach inst [dict values $macros] {
  set macro_widths [expr {$macro_widths + [microns [[$inst getMaster] getWidth]]}]
}
# The row spans the core, and what the SRAMs leave goes to the four channels.
set channel [expr {floor(($core_width - 2 * $end_margin - 3 * $pair_gap - $macro_widths) / 4 / $site_width) * $site_width}]
set macro_height [microns [[[dict get $macros u_cap0] getMaster] getHeight]]
set macro_y [expr {floor(($height - $margin - $macro_height) / 0.048) * 0.048}]
set x [expr {$width - $margin - $end_margin}]
foreach pair [lreverse $sram_pairs] {
  lassign $pair west east
  set east_inst [dict get $macros $east]
  set west_inst [dict get $macros $west]
  set x [expr {$x - [microns [[$east_inst getMaster] getWidth]]}]
  place_macro -macro_name [$east_inst getName] -location [list $x $macro_y] -orientation R0
  set x [expr {$x - $channel - [microns [[$west_inst getMaster] getWidth]]}]
  place_macro -macro_name [$west_inst getName] -location [list $x $macro_y] -orientation MY
  set x [expr {$x - $pair_gap}]
}
foreach inst [dict values $macros] {
  $inst setPlacementStatus FIRM
}
set row_bottom [expr {$macro_y - 2.0}]

# clock mux
# The mux cells sit at the west edge just above the keep-out, beside the
# clock pins, on the first two full rows. Their places are fixed so that
# placement cannot pull them towards the AHB registers in the north.
set mux_cells {}
foreach inst [$block getInsts] {
  if {[string match u_clock_mux/* [$inst getName]]} {
    lappend mux_cells $inst
  }
}
set mux_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [dbu [expr {$keepout_y + $row_halo}]] && [$box xMin] <= [dbu $margin]} {
    lappend mux_rows [list [$box yMin] $row]
  }
}
set mux_rows [lrange [lsort -integer -index 0 $mux_rows] 0 1]
set row_width [dbu 9.0]
set x_start [dbu [expr {$margin + 1.08}]]
set x $x_start
set row_index 0
foreach inst $mux_cells {
  set cell_width [[$inst getMaster] getWidth]
  if {$x + $cell_width > $x_start + $row_width} {
    incr row_index
    set x $x_start
  }
  lassign [lindex $mux_rows $row_index] y row
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + $cell_width}]
}
if {$row_index > 1} {
  error "floorplan: the clock mux takes more than two rows"
}
puts [format "floorplan: clock mux of %d cells at (%.3f, %.3f) um" [llength $mux_cells] [microns $x_start] [microns [lindex $mux_rows 0 0]]]

# pins
# Converter data and clocks enter on the west edge just above the keep-out,
# with the clocks lowest, next to the clock mux. No pin goes on an edge that
# the keep-out touches.
set_io_pin_constraint -region left:[expr {$keepout_y + 1}]-[expr {$keepout_y + 13}] -pin_names $west_pins
set_io_pin_constraint -group -order -pin_names $west_pins
set_io_pin_constraint -region right:[expr {$margin + 4}]-[expr {$row_bottom - 1}] -pin_names $east_pins
set_io_pin_constraint -group -order -pin_names $east_pins
set_io_pin_constraint -region top:[expr {$margin + 4}]-[expr {$width / 3}] -pin_names $north_pins
place_pins -hor_layers M4 -ver_layers M5 \
  -exclude bottom:* -exclude left:0-[expr {$keepout_y + 1}]

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, keep-out %.3f x %.3f um" \
  $width $height $core_width $core_height $keepout_x $keepout_y]
puts [format "floorplan: SRAM row at y %.3f um, channels %.3f um" $macro_y $channel]
puts [format "floorplan: cells %.1f um2 after scan replacement, SRAMs %.1f um2" $cell_area $macro_area]
set free [expr {$core_width * $core_height - ($keepout_x - $margin) * ($keepout_y - $margin)}]
puts [format "floorplan: utilization %.1f%% of the core less the keep-out, %.1f%% of the core" \
  [expr {100 * ($cell_area + $macro_area) / $free}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_db $::env(OUTPUT)
