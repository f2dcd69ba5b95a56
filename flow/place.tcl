source flow/common.tcl
source flow/scan.tcl
open_stage floorplan 0

# KEEP-OUT RING
# Wires on M2 to M4 turn round the keep-out, so the global placements may hold
# the cell density down in a ring around it (keepout_ring). The ring is taken
# away after them: the row ends and taps at the keep-out lie in it, and a legal
# placement may have no fixed cell under a blockage.
set ring ""
if {$keepout_ring > 0} {
  set block [ord::get_db_block]
  set keepout [lindex [$block getBlockages] 0]
  set box [$keepout getBBox]
  set ring [create_blockage -max_density $keepout_ring_density -region [lmap value [list \
    [expr {[$box xMin] / 1000.0 - $keepout_ring}] [expr {[$box yMin] / 1000.0 - $keepout_ring}] \
    [expr {[$box xMax] / 1000.0 + $keepout_ring}] [expr {[$box yMax] / 1000.0 + $keepout_ring}]] { format %.3f $value }]]
}

# GLOBAL PLACEMENT
# A first placement gives the flops their places, by which the chains are stitched;
# the second, driven by timing, then starts from it.
global_placement -density $place_density -skip_io {*}[tool_options global_placement]
stitch_scan_chains
global_placement -density $place_density -timing_driven -routability_driven -incremental {*}[tool_options global_placement]
if {$ring ne ""} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
  }
}

# DIE MARGIN
# With margin_blocked set, the layers that would run along an edge are blocked
# in the die margin, and those that cross it to the pins stay open. Each pin
# keeps a window of 1 um on either side for its vias. The second global
# placement places the pins, so the margin is closed after it.
proc um {dbu} { ord::dbu_to_microns $dbu }

proc pin_windows {edge} {
  set windows {}
  foreach port [[ord::get_db_block] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        switch $edge {
          north { if {$y > $::core_top} { lappend windows [expr {$x - 1.0}] [expr {$x + 1.0}] } }
          west { if {$x < $::core_x} { lappend windows [expr {$y - 1.0}] [expr {$y + 1.0}] } }
          east { if {$x > $::core_right} { lappend windows [expr {$y - 1.0}] [expr {$y + 1.0}] } }
        }
      }
    }
  }
  lsort -real -stride 2 -index 0 $windows
}

# Spans from low to high that no window covers.
proc open_spans {low high windows} {
  set spans {}
  foreach {start end} $windows {
    if {$start > $low} { lappend spans $low [expr {min($start, $high)}] }
    set low [expr {max($low, $end)}]
  }
  if {$low < $high} { lappend spans $low $high }
  return $spans
}

if {$margin_blocked} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] [$die xMax] [$die yMax]] { um $value }] \
    core_x core_y core_right core_top die_right die_top
  foreach layer {M2 M3 M4 M5 M6 M7} { create_obstruction -layer $layer -region [list 0 0 $die_right $core_y] }
  foreach {low high} [open_spans 0 $die_right [pin_windows north]] {
    foreach layer {M2 M4 M6} { create_obstruction -layer $layer -region [list $low $core_top $high $die_top] }
  }
  foreach {low high} [open_spans 0 $die_top [pin_windows west]] {
    foreach layer {M3 M5 M7} { create_obstruction -layer $layer -region [list 0 $low $core_x $high] }
  }
  foreach {low high} [open_spans 0 $die_top [pin_windows east]] {
    foreach layer {M3 M5 M7} { create_obstruction -layer $layer -region [list $core_right $low $die_right $high] }
  }
}

# PORT BUFFERS AND DESIGN RULES
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H

# LEGAL PLACEMENT AND SETUP BEFORE THE TREE
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
