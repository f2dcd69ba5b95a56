source flow/common.tcl
source flow/scan.tcl
open_stage floorplan 0

# GLOBAL PLACEMENT
# A first placement gives the flops their places, by which the chains are stitched;
# the second, driven by timing, then starts from it.
global_placement -density $place_density -skip_io {*}[tool_options global_placement]
stitch_scan_chains
global_placement -density $place_density -timing_driven -routability_driven -incremental {*}[tool_options global_placement]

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
