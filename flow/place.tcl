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
