# Hand-off views of one corner: abstract LEF and Liberty
set corner $::env(VIEW_CORNER)
set corners [list $corner [dict get {slow SS typical TT fast FF} $corner]]
set ::env(TIMING_VIEW) 1
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints
read_spef $::env(SPEF)

set views $::env(VIEW_DIR)
write_timing_model -library_name tsc_$corner -cell_name tsc $views/tsc_$corner.lib

# abstract
# The bloated abstract covers the outline on every layer that the block uses,
# and the floorplan's keep-out obstructions come out as shapes of the block.
# Over the PLL keep-out we keep only the M6 and M7 shapes that cross it,
# taken from an abstract of the exact shapes and grown by the layer's minimum
# spacing, so that the chip can place the PLL there and route across it.
proc lef_rect {line dbu} {
  if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    return {}
  }
  lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }
}
proc lef_line {rect dbu} {
  format "     RECT  %s ;" [join [lmap value $rect { expr {$value % $dbu ? $value / double($dbu) : $value / $dbu} }]]
}
proc subtract {rect hole} {
  lassign $rect x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $rect]
  }
  set low [expr {max($y0, $hy0)}]
  set high [expr {min($y1, $hy1)}]
  set pieces {}
  if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
  if {$hy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
  if {$hx0 > $x0} { lappend pieces [list $x0 $low $hx0 $high] }
  if {$hx1 < $x1} { lappend pieces [list $hx1 $low $x1 $high] }
  return $pieces
}

if {$corner eq "slow"} {
  source $root/flow/settings.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepout [[lindex [$block getBlockages] 0] getBBox]
  set hole [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
  write_abstract_lef -bloat_occupied_layers $views/tsc_bloated.lef
  write_abstract_lef -bloat_factor 0 $views/tsc_shapes.lef

  # M6 and M7 shapes over the keep-out
  set crossing {}
  set in_obs 0
  set layer ""
  set shapes [open $views/tsc_shapes.lef]
  while {[gets $shapes line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {!$in_obs || $layer ni $keepout_signal_layers || ![llength [set rect [lef_rect $line $dbu]]]} continue
    lassign $rect x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    if {$x0 >= $hx1 || $x1 <= $hx0 || $y0 >= $hy1 || $y1 <= $hy0} continue
    set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
    set grown [list [expr {max($x0 - $spacing, $hx0)}] [expr {max($y0 - $spacing, $hy0)}] \
      [expr {min($x1 + $spacing, $hx1)}] [expr {min($y1 + $spacing, $hy1)}]]
    dict lappend crossing $layer $grown
  }
  close $shapes

  # bloated layers less the keep-out, then the crossing shapes
  # A layer's line waits for its first piece, so that a layer with nothing
  # left outside the keep-out is dropped.
  set bloated [open $views/tsc_bloated.lef]
  set abstract [open $views/tsc.lef w]
  set in_obs 0
  set held ""
  while {[gets $bloated line] >= 0} {
    if {$in_obs && [regexp {^\s*LAYER\s} $line]} {
      set held $line
      continue
    }
    if {$in_obs && [llength [set rect [lef_rect $line $dbu]]]} {
      foreach piece [subtract $rect $hole] {
        if {$held ne ""} {
          puts $abstract $held
          set held ""
        }
        puts $abstract [lef_line $piece $dbu]
      }
      continue
    }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} {
      dict for {layer rects} $crossing {
        puts $abstract "    LAYER $layer ;"
        foreach rect $rects {
          puts $abstract [lef_line $rect $dbu]
        }
      }
      set in_obs 0
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    }
    puts $abstract $line
  }
  close $bloated
  close $abstract
  file delete $views/tsc_bloated.lef $views/tsc_shapes.lef
}
