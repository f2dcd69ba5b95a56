# Regions of a placed floorplan: the band between the macro rows and, in each
# macro row, the channels between macro columns and the pockets at its ends.
# For each region it prints the free area (without macros, their halos and the
# keep-out), the area of the standard cells placed in it, and, for a channel,
# the macro pins that face it and the vertical tracks that M3, M5 and M7 offer
# across its width after the global router's adjustments and the power straps.
# The plan's tables of the compact derivative come from this script.
# Usage: REGIONS_DEF=build/compact/flow/place.def openroad -exit scripts/floorplan_regions.tcl
source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(REGIONS_DEF)
set block [ord::get_db_block]
proc um {dbu} { expr {$dbu / 1000.0} }

set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set middle [expr {($core_y + $core_top) / 2}]

# Macros by row, with the edge that their pins face.
set pin_side {R0 west MY east MX west R180 east}
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[[$inst getMaster] isBlock]} {
    set row [expr {([lindex $rect 1] + [lindex $rect 3]) / 2 < $middle ? "south" : "north"}]
    set pins 0
    foreach term [$inst getITerms] { if {[$term isInputSignal] || [$term isOutputSignal]} { if {[$term getNet] ne "NULL"} { incr pins } } }
    lappend macros [list $row $rect [dict get $pin_side [$inst getOrient]] $pins [$inst getName]]
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    lappend cells [list [expr {([lindex $rect 0] + [lindex $rect 2]) / 2}] [expr {([lindex $rect 1] + [lindex $rect 3]) / 2}] \
      [expr {([lindex $rect 2] - [lindex $rect 0]) * ([lindex $rect 3] - [lindex $rect 1])}]]
  }
}

# Keep-out and halo, as the floorplan stage sets them.
set keepout_x [expr {$core_x + ($core_right - $core_x) * $keepout_x_share}]
set radius [expr {$keepout_size / 2}]
set keepout [list [expr {$keepout_x - $radius}] [expr {$middle - $radius}] [expr {$keepout_x + $radius}] [expr {$middle + $radius}]]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$w > 0 && $h > 0 ? $w * $h : 0.0}
}
proc free_area {rect} {
  set area [expr {([lindex $rect 2] - [lindex $rect 0]) * ([lindex $rect 3] - [lindex $rect 1])}]
  foreach macro $::macros {
    lassign [lindex $macro 1] x0 y0 x1 y1
    set halo [list [expr {$x0 - $::macro_halo}] [expr {$y0 - $::macro_halo}] [expr {$x1 + $::macro_halo}] [expr {$y1 + $::macro_halo}]]
    set area [expr {$area - [overlap $rect [list [expr {max([lindex $halo 0], $::core_x)}] [expr {max([lindex $halo 1], $::core_y)}] [expr {min([lindex $halo 2], $::core_right)}] [expr {min([lindex $halo 3], $::core_top)}]]]}]
  }
  expr {$area - [overlap $rect $::keepout]}
}
proc cell_area {rect} {
  lassign $rect x0 y0 x1 y1
  set area 0.0
  foreach cell $::cells {
    lassign $cell x y a
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set area [expr {$area + $a}] }
  }
  return $area
}

# Vertical tracks across a width: pitch, router adjustment and the share of the
# width that the layer's straps take (strap widths and their spacing to wires).
set vertical {M3 {0.036 0.4 0.0} M5 {0.048 0.2 [expr {2 * (0.12 + 0.048) / 2.7}]} M7 {0.064 0.2 [expr {2 * (0.544 + 0.064) / 5.4}]}}
proc tracks {width} {
  set total 0
  foreach {layer values} $::vertical {
    lassign [subst $values] pitch adjustment straps
    set total [expr {$total + int($width / $pitch * (1 - $straps) * (1 - $adjustment))}]
  }
  return $total
}

set south_top 0.0
set north_bottom $core_top
foreach macro $macros {
  lassign $macro row rect
  if {$row eq "south"} { set south_top [expr {max($south_top, [lindex $rect 3])}] } else { set north_bottom [expr {min($north_bottom, [lindex $rect 1])}] }
}

puts [format "core %.3f x %.3f um, macro rows up to %.2f and from %.2f um, band %.2f um high" \
  [expr {$core_right - $core_x}] [expr {$core_top - $core_y}] $south_top $north_bottom [expr {$north_bottom - $south_top}]]
puts [format "%-30s %8s %8s %9s %9s %6s %7s" region width "free um2" "cells um2" "share" pins tracks]
set band [list $core_x $south_top $core_right $north_bottom]
set free [free_area $band]
set used [cell_area $band]
set total_free $free
set total_used $used
puts [format "%-30s %8.2f %8.0f %9.0f %8.1f%% %6s %7s" band [expr {$core_right - $core_x}] $free $used [expr {100 * $used / $free}] - -]

foreach row {south north} {
  set y0 [expr {$row eq "south" ? $core_y : $north_bottom}]
  set y1 [expr {$row eq "south" ? $south_top : $core_top}]
  # Column edges of this row, west to east.
  set edges {}
  foreach macro $macros {
    lassign $macro macro_row rect side pins
    if {$macro_row ne $row} continue
    lappend edges [list [lindex $rect 0] [lindex $rect 2] $side $pins]
  }
  set edges [lsort -real -index 0 $edges]
  set columns {}
  foreach edge $edges {
    lassign $edge x0 x1 side pins
    if {[llength $columns] && abs([lindex $columns end 0] - $x0) < 0.01} {
      lset columns end 3 [expr {[lindex $columns end 3] + $pins}]
    } else { lappend columns [list $x0 $x1 $side $pins] }
  }
  set x $core_x
  set west_pins 0
  set west_label "west pocket"
  foreach column [concat $columns [list [list $core_right $core_right none 0]]] {
    lassign $column x0 x1 side pins
    set width [expr {$x0 - $x}]
    if {$width > 0.01} {
      set facing [expr {$west_pins + ($side eq "west" ? $pins : 0)}]
      set rect [list $x $y0 $x0 $y1]
      set free [free_area $rect]
      set used [cell_area $rect]
      set label [expr {$side eq "none" ? "$row east pocket" : $x == $core_x ? "$row west pocket" : "$row channel at [format %.1f $x]"}]
      puts [format "%-30s %8.2f %8.0f %9.0f %8.1f%% %6d %7d" $label $width $free $used [expr {$free > 0 ? 100 * $used / $free : 0}] $facing [tracks $width]]
      set total_free [expr {$total_free + $free}]
      set total_used [expr {$total_used + $used}]
    }
    # Free space above or below short macros in the column.
    if {$side ne "none"} {
      set rect [list $x0 $y0 $x1 $y1]
      set free [free_area $rect]
      if {$free > 1.0} {
        set used [cell_area $rect]
        puts [format "%-30s %8.2f %8.0f %9.0f %8.1f%% %6s %7s" "$row beside the column at [format %.1f $x0]" [expr {$x1 - $x0}] $free $used [expr {100 * $used / $free}] - -]
        set total_free [expr {$total_free + $free}]
        set total_used [expr {$total_used + $used}]
      }
    }
    set west_pins [expr {$side eq "east" ? $pins : 0}]
    set x $x1
  }
}
puts [format "%-30s %8s %8.0f %9.0f %8.1f%%" total "" $total_free $total_used [expr {100 * $total_used / $total_free}]]
